// Lock state of one lane.
// In HUNT we seed the generator from the first eligible word in the pin register, then check the next
// four words as their results come out of the detectors, four cycles later. Four clean words give LOCKED,
// and a failed check or a bad or not-ready word in LOCKED sends the lane back to HUNT. The check window is
// counted from the seed load, so results of an abandoned seed are never looked at. In LOCKED the errors
// are summed over blocks of at least 72 masked bits, and the word that brings a block to 9 is bad.
module kazbek_sync_monitor
  import kazbek_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       resync,
  input  logic       seed_ready,
  input  logic       seed_nonzero,
  input  logic       fanout_ready,
  input  logic [6:0] main_errors,
  input  logic [6:0] mask_bits,
  output logic       seed_load,
  output logic       word_compared,
  output logic       locked
);

  localparam int CHECK_WORDS = 4;
  localparam int BAD_ERRORS  = 9;
  localparam int BLOCK_BITS  = WORD_BITS;

  // the word after the seed leaves the detectors this many cycles after the load
  localparam int CHECK_FIRST = FRONT_LATENCY - 1;
  localparam int CHECK_LAST  = CHECK_FIRST + CHECK_WORDS - 1;

  typedef enum logic [1:0] {
    HUNT_SEED,
    HUNT_CHECK,
    LOCKED
  } sync_state_t;

  sync_state_t state;
  sync_state_t state_next;
  logic [2:0]  check_cycle;
  logic [2:0]  ready_delay;
  logic        result_ready;
  logic        result_clean;
  logic        bad_word;
  logic        enable_last;
  logic [3:0]  errors_left;
  logic [6:0]  bits_left;
  logic        block_end;

  // ready level with the detector results
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[1:0], fanout_ready};
    end
  end

  assign result_ready = ready_delay[2];
  assign result_clean = result_ready && (main_errors == '0);

  // block sums
  // We count both sums down from their limits, so the bad-word test is a single compare of two
  // registers. Outside LOCKED they hold their limits, and the first block starts with the first word
  // in LOCKED.
  assign bad_word  = main_errors >= 7'(errors_left);
  assign block_end = mask_bits >= bits_left;

  always_ff @(posedge clk) begin
    if (rst || (state != LOCKED) || block_end) begin
      errors_left <= 4'(BAD_ERRORS);
      bits_left   <= 7'(BLOCK_BITS);
    end else begin
      errors_left <= errors_left - main_errors[3:0];
      bits_left   <= bits_left - mask_bits;
    end
  end

  // seed choice
  // The pin register holds a stale word in the first cycle after the front clock restarts, so no seed
  // is taken until enable has been high for a cycle.
  assign seed_load = (state == HUNT_SEED) && enable && enable_last && seed_ready && seed_nonzero;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      HUNT_SEED: begin
        if (seed_load) begin
          state_next = HUNT_CHECK;
        end
      end
      HUNT_CHECK: begin
        if (check_cycle >= 3'(CHECK_FIRST)) begin
          if (!result_clean) begin
            state_next = HUNT_SEED;
          end else if (check_cycle == 3'(CHECK_LAST)) begin
            state_next = LOCKED;
          end
        end
      end
      default: begin
        if (!result_ready || bad_word) begin
          state_next = HUNT_SEED;
        end
      end
    endcase
    if (!enable || resync) begin
      state_next = HUNT_SEED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= HUNT_SEED;
      check_cycle <= '0;
      enable_last <= 1'b0;
    end else begin
      state       <= state_next;
      check_cycle <= seed_load ? '0 : check_cycle + 3'd1;
      enable_last <= enable;
    end
  end

  // front outputs
  assign locked        = state == LOCKED;
  assign word_compared = locked && enable && result_ready && !bad_word;

  check_window: assert property (@(posedge clk) disable iff (rst) state == HUNT_CHECK |-> check_cycle <= 3'(CHECK_LAST));
  block_sums: assert property (@(posedge clk) disable iff (rst) state == LOCKED |-> errors_left != '0 && bits_left != '0);

endmodule
