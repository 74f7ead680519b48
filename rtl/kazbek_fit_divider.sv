// Restoring divider for magnitudes, one quotient bit a cycle
module kazbek_fit_divider #(
  parameter int DIVIDEND_BITS = 36,
  parameter int DIVISOR_BITS  = 25
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     busy,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(DIVIDEND_BITS + 1);

  // dividend bits leave at the top of the shifter as quotient bits enter at the bottom
  logic [DIVIDEND_BITS-1:0] shifter;
  logic [DIVISOR_BITS-1:0]  divisor_held;
  logic [DIVISOR_BITS-1:0]  remainder;
  logic [COUNT_BITS-1:0]    remaining;

  logic [DIVISOR_BITS:0]    partial;
  logic [DIVISOR_BITS+1:0]  difference;
  logic                     fits;

  assign busy = remaining != '0;
  assign quotient = shifter;

  // trial subtraction
  assign partial = {remainder, shifter[DIVIDEND_BITS-1]};
  assign difference = {1'b0, partial} - {2'b0, divisor_held};
  assign fits = !difference[DIVISOR_BITS+1];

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
      remaining <= '0;
    end else if (start) begin
      remaining <= COUNT_BITS'(DIVIDEND_BITS);
    end else if (busy) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (start) begin
      shifter <= dividend;
      divisor_held <= divisor;
      remainder <= '0;
    end else if (busy) begin
      shifter <= {shifter[DIVIDEND_BITS-2:0], fits};
      remainder <= fits ? difference[DIVISOR_BITS-1:0] : partial[DIVISOR_BITS-1:0];
    end
  end

endmodule
