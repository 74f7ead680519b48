// Memory fill trace: one line for each fill that the testbench asks for, with
// the number of SRAM models that refilled before the testbench counts them
module kazbek_fill_trace #(
  parameter int MACROS = 26,
  parameter realtime WINDOW = 2.5
);

  int counted = 0;
  int fills = 0;
  int short_fills = 0;

  // The testbench counts the refills 4 main cycles (2.71 ns) after its fill
  // event, so a shorter window here is the stricter one.
  initial begin
    forever begin
      @(fakeram_trace_pkg::fill_epoch);
      #(WINDOW);
      fills++;
      $display("fill trace: fill %0d (mode %0d) at %0.1f ns: %0d of %0d SRAM models refilled",
               fakeram_trace_pkg::fill_epoch, fakeram_trace_pkg::fill_mode, $realtime,
               fakeram_trace_pkg::fills_done - counted, MACROS);
      if (fakeram_trace_pkg::fills_done - counted != MACROS) begin
        short_fills++;
      end
      counted = fakeram_trace_pkg::fills_done;
    end
  end

  final begin
    $display("fill trace: %0d fills, %0d of them short", fills, short_fills);
  end

endmodule

bind kazbek_ed_tb kazbek_fill_trace u_fill_trace ();
