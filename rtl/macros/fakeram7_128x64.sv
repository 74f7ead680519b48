// Simulation model of fakeram7_128x64: one read or write a cycle, read data
// registered at the macro and held while it is idle
module fakeram7_128x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] mem [128];
  string       instance_name;
  int          seen_epoch = 0;

  // The testbench asks for a refill through fakeram_trace_pkg. The array is
  // refilled on that event and not on the macro clock, which stops while the
  // macro is idle behind its clock gate. A write at a later edge lands on the
  // refilled array.
  always @(fakeram_trace_pkg::fill_epoch) begin
    if (instance_name.len() == 0) begin
      instance_name = $sformatf("%m");
    end
    if (seen_epoch != fakeram_trace_pkg::fill_epoch) begin
      seen_epoch = fakeram_trace_pkg::fill_epoch;
      for (int i = 0; i < 128; i++) begin
        mem[i] = 64'(fakeram_trace_pkg::fill_word(fakeram_trace_pkg::name_hash(instance_name), i));
      end
      fakeram_trace_pkg::fills_done++;
    end
  end

  always @(posedge clk) begin
    if (instance_name.len() == 0) begin
      instance_name = $sformatf("%m");
    end

    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
