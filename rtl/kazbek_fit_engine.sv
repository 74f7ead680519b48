// Fit engine: Q lookup, least-squares fit and eye crossings
//
// The engine takes the lane bus for one enabled lane at a time. It reads the
// lane's mask, streams the 512 bins through the Q-table lookup into sums for
// each side of a phase column, and writes the 128 contour words back in the
// same transfer. A finished column goes to a solver that forms the fit terms on
// one shift-add multiplier while a restoring divider turns the solver's
// previous job into a crossing, so the bin reads, multiplies and divisions of
// neighbouring columns overlap.
module kazbek_fit_engine
  import kazbek_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              start,
  input  logic [LANES-1:0]  lanes_enabled,
  input  logic [15:0]       target_0,
  input  logic [15:0]       target_1,
  input  logic [7:0]        passes,
  input  logic [3:0]        repeats,
  input  logic [15:0]       dwell,
  output logic              busy,
  output logic              done,
  input  logic              table_write,
  input  logic [7:0]        table_address,
  input  logic [31:0]       table_data,
  output logic              bus_request,
  input  logic              bus_grant,
  output lane_request_t     request,
  input  logic              request_ready,
  input  lane_response_t    response
);

  // Widths. N stays below 2^35. Over every choice of bins and Q values,
  // D <= 336, |B| < 2^22, |n B| < 2^25 and |(n q - T0) D + S1 B| < 2^28, so
  // the 36-bit multiplier is exact and the numerator times 256 is a 36-bit
  // dividend. The quotient then stays below 2^35.
  localparam int COMPARED_BITS    = 35;
  localparam int PRODUCT_BITS     = 36;
  localparam int NUMERATOR_BITS   = 29;
  localparam int DENOMINATOR_BITS = 26;
  localparam int QUOTIENT_BITS    = 36;
  localparam int CROSSING_BITS    = 37;
  localparam int LANE_BITS        = 4;

  // Tags follow the requests to their responses. The arbiter holds at most
  // STOP_DEPTH outstanding, and the tag queue is twice that deep so that the
  // request register never waits on it.
  localparam int TAG_DEPTH = 2 * STOP_DEPTH;
  localparam int TAG_BITS  = $clog2(TAG_DEPTH);

  typedef enum logic [1:0] {
    TAG_WRITE,
    TAG_BIN,
    TAG_MASK_LOW,
    TAG_MASK_HIGH
  } tag_t;

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_TIMING,
    FIT_TIMING_DWELL,
    FIT_NEXT,
    FIT_GRANT,
    FIT_MASK,
    FIT_POPCOUNT,
    FIT_COMPARED,
    FIT_COMPARED_WAIT,
    FIT_LOG,
    FIT_LOG_STAGE,
    FIT_LOG_CAPTURE,
    FIT_BINS
  } fit_state_t;

  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_CHECK,
    SOLVE_ISSUE,
    SOLVE_WAIT,
    SOLVE_PUSH,
    SOLVE_ZERO
  } solve_state_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_DIVIDE,
    BACK_FINISH
  } back_state_t;

  // Multiplier steps. Steps 0 to 9 form one side, 6 to 9 repeat for the
  // second target. Clear starts a new sum, subtract negates the term.
  typedef enum logic [3:0] {
    STEP_MINUS_X_SQUARED,  // clear, -S1 S1
    STEP_D,                // + n S2
    STEP_MINUS_X_Y,        // clear, -S1 T0
    STEP_B,                // + n T1
    STEP_X_B,              // clear, S1 B
    STEP_DENOMINATOR,      // clear, n B
    STEP_MINUS_Y,          // clear, -T0
    STEP_A,                // + n q
    STEP_A_D,              // clear, A D
    STEP_NUMERATOR,        // + S1 B
    STEP_PASSES_REPEATS,
    STEP_DWELL,
    STEP_COMPARED
  } step_t;

  fit_state_t   fit_state;
  solve_state_t solve_state;
  back_state_t  back_state;

  // fit settings sampled at start
  logic [LANES-1:0]         lanes_remaining;
  logic [15:0]              target_held [2];
  logic [27:0]              sweep_words;
  logic [LANE_BITS-1:0]     lane;

  // per-lane progress
  logic [1:0]               mask_reads;
  logic [9:0]               bins_issued;
  logic [7:0]               writes_issued;
  logic [5:0]               columns_loaded;
  logic [3:0]               bin_index;
  logic [3:0]               mask_groups [9];
  logic [6:0]               mask_ones;
  logic [COMPARED_BITS-1:0] compared_bits;
  logic [7:0]               compared_log;

  // lane-bus port
  logic                     request_fire;
  logic                     request_free;
  logic                     issue_mask;
  logic                     issue_write;
  logic                     issue_bin;
  logic                     issue;
  tag_t                     issue_tag;
  logic                     lane_finished;
  tag_t                     tags [TAG_DEPTH];
  logic [TAG_BITS-1:0]      tag_write_pointer;
  logic [TAG_BITS-1:0]      tag_read_pointer;
  logic [TAG_BITS:0]        in_flight;
  logic                     response_valid;
  tag_t                     response_tag;
  logic [63:0]              response_data;

  // bin pipeline, stages 1 to 6
  logic [COUNT_BITS-1:0]    errors;
  logic                     bin_admitted;
  logic [COMPARED_BITS-1:0] log_value;
  logic [7:0]               bin_log;
  logic [6:1]               stage_valid;
  logic [6:1]               stage_admitted;
  logic [3:0]               stage_index [6:1];
  logic [7:0]               table_index;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]              table_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]              y_value [6:5];
  logic [18:0]              xy_value;
  logic                     column_full;
  logic                     gather_clear;

  // column sums by side
  logic [3:0]               gather_count  [2];
  logic [4:0]               gather_sum_x  [2];
  logic [7:0]               gather_sum_xx [2];
  logic [18:0]              gather_sum_y  [2];
  logic [20:0]              gather_sum_xy [2];

  // solver
  logic                     solve_load;
  logic [3:0]               solve_count  [2];
  logic [4:0]               solve_sum_x  [2];
  logic [7:0]               solve_sum_xx [2];
  logic [18:0]              solve_sum_y  [2];
  logic [20:0]              solve_sum_xy [2];
  logic [4:0]               solve_column;
  logic                     solve_side;
  logic                     solve_target;
  step_t                    solve_step;
  logic [8:0]               d_value;
  logic [23:0]              b_value;
  logic [27:0]              x_b_value;
  logic [DENOMINATOR_BITS-1:0] denominator;
  logic                     job_push;
  logic                     job_take;

  // shared multiplier
  step_t                    mul_step;
  logic                     mul_start;
  logic                     mul_clear;
  logic                     mul_subtract;
  logic [PRODUCT_BITS-1:0]  mul_multiplicand;
  logic [15:0]              mul_multiplier;
  logic                     mul_busy;
  logic [PRODUCT_BITS-1:0]  product;

  // jobs between solver and divider
  logic                     job_valid;
  logic                     job_crossing;
  logic [NUMERATOR_BITS-1:0]   job_numerator;
  logic [DENOMINATOR_BITS-1:0] job_denominator;
  logic [6:0]               job_address;
  logic [3:0]               job_count;

  // divider and contour word
  logic                     div_start;
  logic [QUOTIENT_BITS-1:0] div_dividend;
  logic [DENOMINATOR_BITS-2:0] div_divisor;
  logic                     div_busy;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     back_negative;
  logic [6:0]               back_address;
  logic [3:0]               back_count;
  logic [CROSSING_BITS-1:0] crossing_sum;
  logic [31:0]              crossing;
  logic                     holding_valid;
  logic                     holding_crossing;
  logic [6:0]               holding_address;
  logic [3:0]               holding_count;
  logic [31:0]              holding_value;

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // fit sequence
  assign busy = fit_state != FIT_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_state <= FIT_IDLE;
      done <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      done <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (start) begin
            fit_state <= FIT_TIMING;
          end
        end
        FIT_TIMING: begin
          if (!mul_busy) begin
            fit_state <= FIT_TIMING_DWELL;
          end
        end
        FIT_TIMING_DWELL: begin
          if (!mul_busy) begin
            fit_state <= FIT_NEXT;
          end
        end
        // The grant of the last lane falls a cycle after its request, so
        // the next request waits for it to avoid taking the old grant.
        FIT_NEXT: begin
          if (lanes_remaining == '0) begin
            done <= 1'b1;
            fit_state <= FIT_IDLE;
          end else if (!bus_grant) begin
            bus_request <= 1'b1;
            fit_state <= FIT_GRANT;
          end
        end
        FIT_GRANT: begin
          if (bus_grant) begin
            fit_state <= FIT_MASK;
          end
        end
        FIT_MASK: begin
          if (response_valid && response_tag == TAG_MASK_HIGH) begin
            fit_state <= FIT_POPCOUNT;
          end
        end
        FIT_POPCOUNT: begin
          fit_state <= FIT_COMPARED;
        end
        FIT_COMPARED: begin
          fit_state <= FIT_COMPARED_WAIT;
        end
        FIT_COMPARED_WAIT: begin
          if (!mul_busy) begin
            fit_state <= FIT_LOG;
          end
        end
        FIT_LOG: begin
          fit_state <= FIT_LOG_STAGE;
        end
        FIT_LOG_STAGE: begin
          fit_state <= FIT_LOG_CAPTURE;
        end
        FIT_LOG_CAPTURE: begin
          fit_state <= FIT_BINS;
        end
        FIT_BINS: begin
          if (lane_finished) begin
            bus_request <= 1'b0;
            fit_state <= FIT_NEXT;
          end
        end
        default: begin
          fit_state <= FIT_IDLE;
        end
      endcase
    end
  end

  // settings and lane choice
  logic settings_clk;

  kazbek_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    ((fit_state == FIT_IDLE && start) || (fit_state == FIT_TIMING_DWELL && !mul_busy)
               || (fit_state == FIT_NEXT && !bus_grant)),
    .test_mode (test_mode),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (fit_state == FIT_IDLE && start) begin
      lanes_remaining <= lanes_enabled;
      target_held[0] <= target_0;
      target_held[1] <= target_1;
    end

    if (fit_state == FIT_TIMING_DWELL && !mul_busy) begin
      sweep_words <= product[27:0];
    end

    if (fit_state == FIT_NEXT && !bus_grant) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (lanes_remaining[i]) begin
          lane <= LANE_BITS'(i);
        end
      end
      lanes_remaining <= lanes_remaining & (lanes_remaining - 1'b1);
    end
  end

  // compared bits of a bin and its log
  logic compared_clk;

  kazbek_clock_gate u_compared_gate (
    .clk       (clk),
    .enable    ((response_valid && (response_tag == TAG_MASK_LOW || response_tag == TAG_MASK_HIGH))
               || fit_state == FIT_POPCOUNT || (fit_state == FIT_COMPARED_WAIT && !mul_busy)
               || fit_state == FIT_LOG_CAPTURE),
    .test_mode (test_mode),
    .gated_clk (compared_clk)
  );

  always_ff @(posedge compared_clk) begin
    if (response_valid && response_tag == TAG_MASK_LOW) begin
      for (int g = 0; g < 8; g++) begin
        mask_groups[g] <= popcount8(response_data[8*g +: 8]);
      end
    end
    if (response_valid && response_tag == TAG_MASK_HIGH) begin
      mask_groups[8] <= popcount8(response_data[7:0]);
    end

    if (fit_state == FIT_POPCOUNT) begin
      mask_ones <= 7'(mask_groups[0]) + 7'(mask_groups[1]) + 7'(mask_groups[2])
                 + 7'(mask_groups[3]) + 7'(mask_groups[4]) + 7'(mask_groups[5])
                 + 7'(mask_groups[6]) + 7'(mask_groups[7]) + 7'(mask_groups[8]);
    end

    if (fit_state == FIT_COMPARED_WAIT && !mul_busy) begin
      compared_bits <= product[COMPARED_BITS-1:0];
    end

    if (fit_state == FIT_LOG_CAPTURE) begin
      compared_log <= bin_log;
    end
  end

  // request issue, contour writes first
  assign request_fire = request.valid & request_ready;
  assign request_free = !request.valid | request_fire;

  assign issue_mask = fit_state == FIT_MASK && mask_reads != 2'd2;
  assign issue_write = fit_state == FIT_BINS && holding_valid;
  assign issue_bin = fit_state == FIT_BINS && !bins_issued[9]
                   && {1'b0, bins_issued[8:4]} <= columns_loaded;
  assign issue = request_free && in_flight < (TAG_BITS + 1)'(TAG_DEPTH)
               && (issue_mask || issue_write || issue_bin);

  always_comb begin
    if (issue_mask) begin
      issue_tag = mask_reads[0] ? TAG_MASK_HIGH : TAG_MASK_LOW;
    end else if (issue_write) begin
      issue_tag = TAG_WRITE;
    end else begin
      issue_tag = TAG_BIN;
    end
  end

  assign lane_finished = writes_issued[7] && in_flight == '0;

  logic request_clk;

  kazbek_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (issue || request_fire || rst),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue) begin
      request.valid <= 1'b1;
      request.broadcast <= 1'b0;
      request.lane <= lane;
      request.write <= issue_tag == TAG_WRITE;
      case (issue_tag)
        TAG_WRITE: begin
          request.target <= TARGET_CONTOURS;
          request.address <= {2'b00, holding_address};
          request.data <= holding_crossing ? {1'b1, 3'b000, holding_count, 24'h000000, holding_value} : '0;
        end
        TAG_BIN: begin
          request.target <= TARGET_BINS;
          request.address <= bins_issued[8:0];
          request.data <= '0;
        end
        default: begin
          request.target <= TARGET_LANE_CONFIG;
          request.address <= issue_tag == TAG_MASK_HIGH ? 9'd2 : 9'd1;
          request.data <= '0;
        end
      endcase
    end else if (request_fire) begin
      request.valid <= 1'b0;
    end
    if (rst) begin
      request.valid <= 1'b0;
    end
  end

  logic progress_clk;

  kazbek_clock_gate u_progress_gate (
    .clk       (clk),
    .enable    (fit_state == FIT_NEXT || issue),
    .test_mode (test_mode),
    .gated_clk (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (fit_state == FIT_NEXT) begin
      mask_reads <= '0;
      bins_issued <= '0;
      writes_issued <= '0;
    end else if (issue) begin
      if (issue_mask) begin
        mask_reads <= mask_reads + 1'b1;
      end else if (issue_write) begin
        writes_issued <= writes_issued + 1'b1;
      end else begin
        bins_issued <= bins_issued + 1'b1;
      end
    end
  end

  // tag queue
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      in_flight <= '0;
    end else begin
      if (issue) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (response.valid) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
      in_flight <= in_flight + (TAG_BITS + 1)'(issue) - (TAG_BITS + 1)'(response.valid);
    end
  end

  logic tags_clk;

  kazbek_clock_gate u_tags_gate (
    .clk       (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .gated_clk (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    tags[tag_write_pointer] <= issue_tag;
  end

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response.valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= tags[tag_read_pointer];
    response_data <= response.data;
  end

  // Bin admission. A later revision also skips bins with bit 63 set.
  assign errors = response_data[COUNT_BITS-1:0];
  assign bin_admitted = errors != '0
                     && errors[COUNT_BITS-1:COMPARED_BITS-1] == '0
                     && {errors[COMPARED_BITS-2:0], 1'b0} < compared_bits;

  // one log unit serves N before the bins and every bin after it
  assign log_value = fit_state == FIT_LOG ? compared_bits : errors[COMPARED_BITS-1:0];

  kazbek_fit_log #(
    .WIDTH (COMPARED_BITS)
  ) u_log (
    .clk   (clk),
    .value (log_value),
    .log4  (bin_log)
  );

  always_ff @(posedge clk) begin
    if (fit_state == FIT_NEXT) begin
      bin_index <= '0;
    end else if (response_valid && response_tag == TAG_BIN) begin
      bin_index <= bin_index + 1'b1;
    end
  end

  // bin pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], response_valid && response_tag == TAG_BIN};
    end
  end

  always_ff @(posedge clk) begin
    stage_admitted <= {stage_admitted[5:1], bin_admitted};
    stage_index[1] <= bin_index;
    for (int s = 2; s <= 6; s++) begin
      stage_index[s] <= stage_index[s-1];
    end
  end

  // An admitted bin has e < N, so L4(e) <= L4(N) and k stays within 0 to
  // 139. The limit to 0 to 255 therefore never acts.
  always_ff @(posedge clk) begin
    table_index <= compared_log - bin_log;
  end

  kazbek_ram_256x32 u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (table_write || (stage_valid[3] && stage_admitted[3])),
    .write      (table_write),
    .address    (table_write ? table_address : table_index),
    .write_data (table_data),
    .read_data  (table_read_data)
  );

  always_ff @(posedge clk) begin
    y_value[5] <= table_read_data[15:0];
    y_value[6] <= y_value[5];
    xy_value <= 19'(y_value[5]) * 19'(stage_index[5][2:0]);
  end

  // column sums
  assign gather_clear = fit_state == FIT_NEXT || solve_load;

  logic gather_clk;

  kazbek_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (gather_clear || (stage_valid[6] && stage_admitted[6])),
    .test_mode (test_mode),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (gather_clear) begin
      for (int s = 0; s < 2; s++) begin
        gather_count[s] <= '0;
        gather_sum_x[s] <= '0;
        gather_sum_xx[s] <= '0;
        gather_sum_y[s] <= '0;
        gather_sum_xy[s] <= '0;
      end
    end else if (stage_valid[6] && stage_admitted[6]) begin
      gather_count[stage_index[6][3]] <= gather_count[stage_index[6][3]] + 1'b1;
      gather_sum_x[stage_index[6][3]] <= gather_sum_x[stage_index[6][3]] + 5'(stage_index[6][2:0]);
      gather_sum_xx[stage_index[6][3]] <= gather_sum_xx[stage_index[6][3]]
                                        + 8'(stage_index[6][2:0]) * 8'(stage_index[6][2:0]);
      gather_sum_y[stage_index[6][3]] <= gather_sum_y[stage_index[6][3]] + 19'(y_value[6]);
      gather_sum_xy[stage_index[6][3]] <= gather_sum_xy[stage_index[6][3]] + 21'(xy_value);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || gather_clear) begin
      column_full <= 1'b0;
    end else if (stage_valid[6] && stage_index[6] == 4'd15) begin
      column_full <= 1'b1;
    end
  end

  // solver
  assign solve_load = fit_state == FIT_BINS && solve_state == SOLVE_IDLE && column_full;
  assign job_push = (solve_state == SOLVE_PUSH || solve_state == SOLVE_ZERO) && !job_valid;

  always_ff @(posedge clk) begin
    if (fit_state == FIT_NEXT) begin
      columns_loaded <= '0;
    end else if (solve_load) begin
      columns_loaded <= columns_loaded + 1'b1;
    end
  end

  logic solve_clk;

  kazbek_clock_gate u_solve_gate (
    .clk       (clk),
    .enable    (solve_load),
    .test_mode (test_mode),
    .gated_clk (solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    solve_count <= gather_count;
    solve_sum_x <= gather_sum_x;
    solve_sum_xx <= gather_sum_xx;
    solve_sum_y <= gather_sum_y;
    solve_sum_xy <= gather_sum_xy;
    solve_column <= columns_loaded[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_state <= SOLVE_IDLE;
    end else begin
      case (solve_state)
        SOLVE_IDLE: begin
          if (solve_load) begin
            solve_side <= 1'b0;
            solve_state <= SOLVE_CHECK;
          end
        end
        SOLVE_CHECK: begin
          solve_target <= 1'b0;
          solve_step <= STEP_MINUS_X_SQUARED;
          solve_state <= solve_count[solve_side] < 4'd2 ? SOLVE_ZERO : SOLVE_ISSUE;
        end
        SOLVE_ISSUE: begin
          solve_state <= SOLVE_WAIT;
        end
        SOLVE_WAIT: begin
          if (!mul_busy) begin
            if (solve_step == STEP_B && product == '0) begin
              solve_state <= SOLVE_ZERO;
            end else if (solve_step == STEP_NUMERATOR) begin
              solve_state <= SOLVE_PUSH;
            end else begin
              solve_step <= step_t'(solve_step + 1'b1);
              solve_state <= SOLVE_ISSUE;
            end
          end
        end
        SOLVE_PUSH, SOLVE_ZERO: begin
          if (job_push) begin
            if (!solve_target) begin
              solve_target <= 1'b1;
              solve_step <= STEP_MINUS_Y;
              solve_state <= solve_state == SOLVE_PUSH ? SOLVE_ISSUE : SOLVE_ZERO;
            end else if (!solve_side) begin
              solve_side <= 1'b1;
              solve_state <= SOLVE_CHECK;
            end else begin
              solve_state <= SOLVE_IDLE;
            end
          end
        end
        default: begin
          solve_state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  // fit terms
  logic terms_clk;

  kazbek_clock_gate u_terms_gate (
    .clk       (clk),
    .enable    (solve_state == SOLVE_WAIT && !mul_busy),
    .test_mode (test_mode),
    .gated_clk (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    if (solve_state == SOLVE_WAIT && !mul_busy) begin
      case (solve_step)
        STEP_D: begin
          d_value <= product[8:0];
        end
        STEP_B: begin
          b_value <= product[23:0];
        end
        STEP_X_B: begin
          x_b_value <= product[27:0];
        end
        STEP_DENOMINATOR: begin
          denominator <= product[DENOMINATOR_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // multiplier operands
  always_comb begin
    mul_step = solve_step;
    mul_start = solve_state == SOLVE_ISSUE;
    case (fit_state)
      FIT_IDLE: begin
        mul_step = STEP_PASSES_REPEATS;
        mul_start = start;
      end
      FIT_TIMING: begin
        mul_step = STEP_DWELL;
        mul_start = !mul_busy;
      end
      FIT_COMPARED: begin
        mul_step = STEP_COMPARED;
        mul_start = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    mul_clear = 1'b1;
    mul_subtract = 1'b0;
    mul_multiplicand = '0;
    mul_multiplier = '0;
    case (mul_step)
      STEP_MINUS_X_SQUARED: begin
        mul_subtract = 1'b1;
        mul_multiplicand = PRODUCT_BITS'(solve_sum_x[solve_side]);
        mul_multiplier = 16'(solve_sum_x[solve_side]);
      end
      STEP_D: begin
        mul_clear = 1'b0;
        mul_multiplicand = PRODUCT_BITS'(solve_sum_xx[solve_side]);
        mul_multiplier = 16'(solve_count[solve_side]);
      end
      STEP_MINUS_X_Y: begin
        mul_subtract = 1'b1;
        mul_multiplicand = PRODUCT_BITS'(solve_sum_y[solve_side]);
        mul_multiplier = 16'(solve_sum_x[solve_side]);
      end
      STEP_B: begin
        mul_clear = 1'b0;
        mul_multiplicand = PRODUCT_BITS'(solve_sum_xy[solve_side]);
        mul_multiplier = 16'(solve_count[solve_side]);
      end
      STEP_X_B: begin
        mul_multiplicand = {{(PRODUCT_BITS-24){b_value[23]}}, b_value};
        mul_multiplier = 16'(solve_sum_x[solve_side]);
      end
      STEP_DENOMINATOR: begin
        mul_multiplicand = {{(PRODUCT_BITS-24){b_value[23]}}, b_value};
        mul_multiplier = 16'(solve_count[solve_side]);
      end
      STEP_MINUS_Y: begin
        mul_subtract = 1'b1;
        mul_multiplicand = PRODUCT_BITS'(solve_sum_y[solve_side]);
        mul_multiplier = 16'd1;
      end
      STEP_A: begin
        mul_clear = 1'b0;
        mul_multiplicand = PRODUCT_BITS'(target_held[solve_target]);
        mul_multiplier = 16'(solve_count[solve_side]);
      end
      STEP_A_D: begin
        mul_multiplicand = product;
        mul_multiplier = 16'(d_value);
      end
      STEP_NUMERATOR: begin
        mul_clear = 1'b0;
        mul_multiplicand = {{(PRODUCT_BITS-28){x_b_value[27]}}, x_b_value};
        mul_multiplier = 16'd1;
      end
      STEP_PASSES_REPEATS: begin
        mul_multiplicand = PRODUCT_BITS'(passes == 8'd0 ? 8'd1 : passes);
        mul_multiplier = 16'(repeats == 4'd0 ? 4'd1 : repeats);
      end
      STEP_DWELL: begin
        mul_multiplicand = product;
        mul_multiplier = dwell < 16'd4 ? 16'd4 : dwell;
      end
      STEP_COMPARED: begin
        mul_multiplicand = PRODUCT_BITS'(sweep_words);
        mul_multiplier = 16'(mask_ones);
      end
      default: begin
      end
    endcase
  end

  kazbek_fit_multiplier #(
    .WIDE_BITS   (PRODUCT_BITS),
    .NARROW_BITS (16)
  ) u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (mul_start),
    .clear        (mul_clear),
    .subtract     (mul_subtract),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .busy         (mul_busy),
    .product      (product)
  );

  // jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_push) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  logic job_clk;

  kazbek_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_push),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_crossing <= solve_state == SOLVE_PUSH;
    job_numerator <= product[NUMERATOR_BITS-1:0];
    job_denominator <= denominator;
    job_address <= {solve_column, solve_side, solve_target};
    job_count <= solve_count[solve_side];
  end

  // divider
  assign job_take = back_state == BACK_IDLE && job_valid && (job_crossing || !holding_valid);
  assign div_start = back_state == BACK_IDLE && job_valid && job_crossing;

  always_comb begin
    logic [NUMERATOR_BITS-2:0] numerator_magnitude;
    numerator_magnitude = job_numerator[NUMERATOR_BITS-1] ? (NUMERATOR_BITS-1)'(-job_numerator)
                                                          : job_numerator[NUMERATOR_BITS-2:0];
    div_dividend = {numerator_magnitude, 8'h00};
    div_divisor = job_denominator[DENOMINATOR_BITS-1] ? (DENOMINATOR_BITS-1)'(-job_denominator)
                                                      : job_denominator[DENOMINATOR_BITS-2:0];
  end

  kazbek_fit_divider #(
    .DIVIDEND_BITS (QUOTIENT_BITS),
    .DIVISOR_BITS  (DENOMINATOR_BITS - 1)
  ) u_divider (
    .clk      (clk),
    .rst      (rst),
    .test_mode (test_mode),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (div_start) begin
            back_state <= BACK_DIVIDE;
          end
        end
        BACK_DIVIDE: begin
          if (!div_busy) begin
            back_state <= BACK_FINISH;
          end
        end
        BACK_FINISH: begin
          if (!holding_valid) begin
            back_state <= BACK_IDLE;
          end
        end
        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  // signed quotient plus 2048 on side 1
  logic back_clk;

  kazbek_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (div_start || (back_state == BACK_DIVIDE && !div_busy)),
    .test_mode (test_mode),
    .gated_clk (back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (div_start) begin
      back_negative <= job_numerator[NUMERATOR_BITS-1] ^ job_denominator[DENOMINATOR_BITS-1];
      back_address <= job_address;
      back_count <= job_count;
    end
    if (back_state == BACK_DIVIDE && !div_busy) begin
      crossing_sum <= ({1'b0, quotient} ^ {CROSSING_BITS{back_negative}})
                    + CROSSING_BITS'({back_address[1], 11'h000})
                    + CROSSING_BITS'(back_negative);
    end
  end

  // saturate to 32 bits
  always_comb begin
    if (crossing_sum[CROSSING_BITS-1:31] == '0 || crossing_sum[CROSSING_BITS-1:31] == '1) begin
      crossing = crossing_sum[31:0];
    end else if (crossing_sum[CROSSING_BITS-1]) begin
      crossing = 32'h8000_0000;
    end else begin
      crossing = 32'h7fff_ffff;
    end
  end

  // contour word waiting for the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      holding_valid <= 1'b0;
    end else if ((back_state == BACK_FINISH && !holding_valid) || (job_take && !job_crossing)) begin
      holding_valid <= 1'b1;
    end else if (issue && issue_write) begin
      holding_valid <= 1'b0;
    end
  end

  logic holding_clk;

  kazbek_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    ((back_state == BACK_FINISH && !holding_valid) || (job_take && !job_crossing)),
    .test_mode (test_mode),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (back_state == BACK_FINISH && !holding_valid) begin
      holding_crossing <= 1'b1;
      holding_address <= back_address;
      holding_count <= back_count;
      holding_value <= crossing;
    end else if (job_take && !job_crossing) begin
      holding_crossing <= 1'b0;
      holding_address <= job_address;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) table_write |-> !busy);
  assert property (@(posedge clk) disable iff (rst) response.valid |-> in_flight != '0);
  assert property (@(posedge clk) disable iff (rst) 
    solve_load |-> stage_valid == '0 && !(response_valid && response_tag == TAG_BIN));
  assert property (@(posedge clk) disable iff (rst)
    stage_valid[2] && stage_admitted[2] |-> bin_log <= compared_log);
  assert property (@(posedge clk) disable iff (rst)
    job_push && solve_state == SOLVE_PUSH |->
      product[PRODUCT_BITS-1:NUMERATOR_BITS-1] == '0 || product[PRODUCT_BITS-1:NUMERATOR_BITS-1] == '1);

endmodule
