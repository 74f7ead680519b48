// Bin bank: accumulator port and lane-bus read port on one single-port macro
//
// The macro is clocked through a clock gate that opens only for a request, or
// always under test_mode, so an idle bank takes no clock edge. Its read data
// is held while the clock is stopped, as with the chip enable low.
module kazbek_ram_256x64 #(
  parameter int GATE_DRIVE = 5
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        acc_enable,
  input  logic        acc_write,
  input  logic [7:0]  acc_address,
  input  logic [63:0] acc_write_data,
  input  logic        bus_enable,
  input  logic [7:0]  bus_address,
  output logic [63:0] read_data
);

  logic [7:0] address;
  logic       request;
  logic       macro_clk;

  assign address = acc_enable ? acc_address : bus_address;
  assign request = acc_enable | bus_enable;

  kazbek_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_clock_gate (
    .clk       (clk),
    .enable    (request),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (request),
    .we_in   (acc_enable & acc_write),
    .addr_in (address),
    .wd_in   (acc_write_data),
    .rd_out  (read_data)
  );

  // the lane stop asks only for cycles that the accumulator leaves free
  one_request_a_cycle: assert property (@(posedge clk) !(acc_enable && bus_enable));

endmodule
