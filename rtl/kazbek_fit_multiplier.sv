// Shift-add multiplier with accumulate, one multiplier bit a cycle
module kazbek_fit_multiplier #(
  parameter int WIDE_BITS   = 36,
  parameter int NARROW_BITS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic                   clear,
  input  logic                   subtract,
  input  logic [WIDE_BITS-1:0]   multiplicand,
  input  logic [NARROW_BITS-1:0] multiplier,
  output logic                   busy,
  output logic [WIDE_BITS-1:0]   product
);

  // The multiplicand is two's complement and the multiplier unsigned. The
  // product wraps at WIDE_BITS, so the caller keeps every result in range.
  // The run ends at the last one bit of the multiplier, so small factors
  // take few cycles.

  logic [WIDE_BITS-1:0]   multiplicand_shift;
  logic [NARROW_BITS-1:0] multiplier_shift;
  logic                   subtract_held;
  logic [WIDE_BITS-1:0]   addend;

  assign busy = |multiplier_shift;

  assign addend = multiplicand_shift ^ {WIDE_BITS{subtract_held}};

  // nothing changes between runs
  logic run_clk;

  kazbek_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (rst || start || busy),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (rst) begin
      multiplier_shift <= '0;
    end else if (start) begin
      multiplier_shift <= multiplier;
    end else begin
      multiplier_shift <= multiplier_shift >> 1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (start) begin
      multiplicand_shift <= multiplicand;
      subtract_held <= subtract;
      if (clear) begin
        product <= '0;
      end
    end else if (busy) begin
      multiplicand_shift <= multiplicand_shift << 1;
      if (multiplier_shift[0]) begin
        product <= product + addend + WIDE_BITS'(subtract_held);
      end
    end
  end

endmodule
