// Reference word generator for the five PRBS patterns of a lane.
// The state is the last 31 bits of the sequence (bit 30 the newest) and moves one word, 72 bits, a cycle.
// Every bit of the next word is a fixed XOR of state bits, worked out per pattern by the constant
// function below, and the last 31 of those bits are the next state. We register the whole word as the
// reference, so the loop holds only the XOR trees, the pattern select and the seed load.
module kazbek_prbs_generator
  import kazbek_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [2:0]           pattern,
  input  logic                 invert,
  input  logic [30:0]          seed_bits,
  input  logic                 seed_load,
  output logic                 seed_nonzero,
  output logic [WORD_BITS-1:0] reference
);

  localparam int STATE_BITS = 31;
  localparam int PATTERNS   = 5;

  function automatic int pattern_degree(input int code);
    case (code)
      0:       return 7;
      1:       return 9;
      2:       return 15;
      3:       return 23;
      default: return 31;
    endcase
  endfunction

  function automatic int pattern_tap(input int code);
    case (code)
      0:       return 6;
      1:       return 5;
      2:       return 14;
      3:       return 18;
      default: return 28;
    endcase
  endfunction

  // state bits that sum to sequence bit k after the state, k = 0 .. 71
  function automatic logic [STATE_BITS-1:0] sequence_taps(input int code, input int k);
    logic [STATE_BITS-1:0] history [STATE_BITS + WORD_BITS];
    int degree;
    int tap;
    degree = pattern_degree(code);
    tap    = pattern_tap(code);
    for (int i = 0; i < STATE_BITS; i++) begin
      history[i] = STATE_BITS'(1) << i;
    end
    for (int i = STATE_BITS; i < STATE_BITS + WORD_BITS; i++) begin
      history[i] = history[i - degree] ^ history[i - tap];
    end
    return history[STATE_BITS + k];
  endfunction

  logic [STATE_BITS-1:0]               state;
  logic [PATTERNS-1:0][WORD_BITS-1:0] pattern_word;
  logic [WORD_BITS-1:0]                next_word;
  logic [STATE_BITS-1:0]               seed;

  // next word of every pattern
  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    for (genvar k = 0; k < WORD_BITS; k++) begin : g_bit
      localparam logic [STATE_BITS-1:0] TAPS = sequence_taps(p, k);
      assign pattern_word[p][k] = ^(state & TAPS);
    end
  end

  // pattern select
  always_comb begin
    case (pattern)
      3'd0:    next_word = pattern_word[0];
      3'd1:    next_word = pattern_word[1];
      3'd2:    next_word = pattern_word[2];
      3'd3:    next_word = pattern_word[3];
      default: next_word = pattern_word[4];
    endcase
  end

  // seed and its check
  // All 31 state bits are loaded, but a pattern of degree n reads only the newest n, so only those must
  // be nonzero.
  assign seed = seed_bits ^ {STATE_BITS{invert}};

  always_comb begin
    case (pattern)
      3'd0:    seed_nonzero = |seed[STATE_BITS-1 -: 7];
      3'd1:    seed_nonzero = |seed[STATE_BITS-1 -: 9];
      3'd2:    seed_nonzero = |seed[STATE_BITS-1 -: 15];
      3'd3:    seed_nonzero = |seed[STATE_BITS-1 -: 23];
      default: seed_nonzero = |seed;
    endcase
  end

  // state loop
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else if (seed_load) begin
      state <= seed;
    end else begin
      state <= next_word[WORD_BITS-1 -: STATE_BITS];
    end
  end

  // reference register
  always_ff @(posedge clk) begin
    if (rst) begin
      reference <= '0;
    end else begin
      reference <= next_word ^ {WORD_BITS{invert}};
    end
  end

  pattern_code_range: assert property (@(posedge clk) disable iff (rst) pattern <= 3'd4);

endmodule
