// Integrated clock gate, test enable on test_mode
//
// DRIVE picks the kit cell's drive strength (1 to 5): a gate that clocks an
// SRAM macro drives its 25 fF clock pin, which a drive of 1 would give a
// clock slew far above the limit.
module kazbek_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 1) begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else begin : g_no_cell
    $error("kazbek_clock_gate: DRIVE %0d has no cell; it must be 1 to 5", DRIVE);
  end

endmodule
