// Contour buffer and read buffer macro
//
// The macro is clocked through a clock gate that opens only for a request, or
// always under test_mode, so an idle macro takes no clock edge. Its read data
// is held while the clock is stopped, as with the chip enable low.
module kazbek_ram_128x64 #(
  parameter int GATE_DRIVE = 5
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  kazbek_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (enable & write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
