// Bin bank: accumulator port and lane-bus read port on one single-port macro
module kazbek_ram_256x64 (
  input  logic        clk,
  input  logic        acc_enable,
  input  logic        acc_write,
  input  logic [7:0]  acc_address,
  input  logic [63:0] acc_write_data,
  input  logic        bus_enable,
  input  logic [7:0]  bus_address,
  output logic [63:0] read_data
);

  logic [7:0] address;

  assign address = acc_enable ? acc_address : bus_address;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (acc_enable | bus_enable),
    .we_in   (acc_enable & acc_write),
    .addr_in (address),
    .wd_in   (acc_write_data),
    .rd_out  (read_data)
  );

  // the lane stop asks only for cycles that the accumulator leaves free
  one_request_a_cycle: assert property (@(posedge clk) !(acc_enable && bus_enable));

endmodule
