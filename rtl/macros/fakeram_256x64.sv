// Simulation model of fakeram_256x64: one read or write a cycle, read data
// registered at the macro and held while it is idle

// Bank trace for the testbench: the bench keeps main_cycle and can ask every
// model to refill its array (fill_mode 1 all ones, 2 a seeded hash)
package fakeram_trace_pkg;

  typedef struct {
    longint      cycle;
    int          address;
    logic [63:0] data;
    string       instance_name;
  } bank_write_t;

  longint      main_cycle = 0;
  bit          trace_on = 0;
  bank_write_t bank_writes[$];

  int          fill_epoch = 0;
  int          fill_mode = 0;
  int unsigned fill_seed = 0;
  int          fills_done = 0;

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 32'h811c9dc5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h01000193;
    end
    return hash;
  endfunction

  // xorshift mix of seed, instance and address
  function automatic logic [63:0] fill_word(int unsigned instance_hash, int address);
    logic [63:0] x;
    if (fill_mode == 1) begin
      return '1;
    end
    x = {fill_seed, instance_hash} ^ (64'h9e3779b97f4a7c15 * (address + 1));
    for (int i = 0; i < 3; i++) begin
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
    end
    return x;
  endfunction

endpackage

module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] mem [256];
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
      for (int i = 0; i < 256; i++) begin
        mem[i] = 64'(fakeram_trace_pkg::fill_word(fakeram_trace_pkg::name_hash(instance_name), i));
      end
      fakeram_trace_pkg::fills_done++;
    end
  end

  always @(posedge clk) begin
    if (instance_name.len() == 0) begin
      instance_name = $sformatf("%m");
    end
    if (fakeram_trace_pkg::trace_on && ce_in && we_in) begin
      fakeram_trace_pkg::bank_writes.push_back('{fakeram_trace_pkg::main_cycle, int'(addr_in), wd_in, instance_name});
    end

    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
