// Eye sweep sequencer of one lane.
// We walk the 32 x 16 grid in bin order in port time, driving the phase and threshold outputs
// and counting settle and dwell words over every repeat and pass. Each pin cycle gets a tag
// (dwell word, first and last word, bin, first dwell of the bin, epoch) that a delay line of
// FRONT_LATENCY cycles brings level with the front's outputs. A dwell reported spoiled flips the
// epoch, and we wait for lock and move back to that point and repeat.
module kazbek_sweep_sequencer
  import kazbek_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // broadcast copies and commands
  input  logic                      grid_load,
  input  logic                      timing_load,
  input  logic [63:0]               config_data,
  input  logic                      start_sweep,
  input  logic                      stop_sweep,

  input  logic                      enable,
  input  logic                      locked,

  output logic [PHASE_BITS-1:0]     phy_eye_phase,
  output logic [THRESHOLD_BITS-1:0] phy_eye_threshold,

  // tags level with the front's outputs
  output logic                      tag_dwell,
  output logic                      tag_start,
  output logic                      tag_last,
  output logic [8:0]                tag_bin,
  output logic                      tag_first,
  output logic                      tag_epoch,
  output logic                      epoch,

  input  logic                      dwell_spoiled,

  output logic                      sweep_active,
  output logic                      sweep_done,
  output logic [8:0]                current_bin
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETTLE,
    DWELL,
    DRAIN
  } state_t;

  // a dwell's verdict reaches us 6 cycles after its last word, its write 8 cycles after
  localparam int DRAIN_CYCLES = 10;

  // sweep copies, normalized when loaded
  logic                      grid_clk;
  logic                      timing_clk;
  logic [5:0]                phase_origin;
  logic [5:0]                phase_step;
  logic [6:0]                threshold_origin;
  logic [6:0]                threshold_step;
  logic [15:0]               dwell;
  logic [7:0]                settle;
  logic [3:0]                repeats;
  logic [7:0]                passes;

  kazbek_clock_gate u_grid_gate (
    .clk       (clk),
    .enable    (grid_load | rst),
    .test_mode (test_mode),
    .gated_clk (grid_clk)
  );

  kazbek_clock_gate u_timing_gate (
    .clk       (clk),
    .enable    (timing_load | rst),
    .test_mode (test_mode),
    .gated_clk (timing_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (rst) begin
      phase_origin     <= '0;
      phase_step       <= '0;
      threshold_origin <= '0;
      threshold_step   <= '0;
    end else if (grid_load) begin
      phase_origin     <= config_data[5:0];
      phase_step       <= config_data[13:8];
      threshold_origin <= config_data[22:16];
      threshold_step   <= config_data[30:24];
    end
  end

  always_ff @(posedge timing_clk) begin
    if (rst) begin
      dwell   <= 16'd4;
      settle  <= '0;
      repeats <= 4'd1;
      passes  <= 8'd1;
    end else if (timing_load) begin
      dwell   <= (config_data[15:0] < 16'd4) ? 16'd4 : config_data[15:0];
      settle  <= config_data[23:16];
      repeats <= (config_data[27:24] == '0) ? 4'd1 : config_data[27:24];
      passes  <= (config_data[39:32] == '0) ? 8'd1 : config_data[39:32];
    end
  end

  // walk state, for the word at the pins in this cycle
  state_t      state;
  logic [15:0] count;
  logic        dwell_begin;
  logic [8:0]  point;
  logic [7:0]  pass_index;
  logic [3:0]  repeat_index;
  logic [1:0]  wait_cycles;
  logic [3:0]  drain_cycles;
  logic        stopping;

  logic        last_word;
  logic        last_repeat;
  logic        last_point;
  logic        stop_now;
  logic        move_ready;
  logic        outputs_move;

  assign last_word   = (state == DWELL) && (count == 16'd1);
  assign last_repeat = (repeat_index == repeats - 4'd1);
  assign last_point  = last_repeat && (point == 9'(GRID_POINTS - 1)) && (pass_index == passes - 8'd1);
  assign stop_now    = stopping || stop_sweep;
  assign move_ready  = (wait_cycles == 2'd3) && locked;

  // point of the next move, then its outputs a cycle later
  logic [8:0]                move_point;
  logic [PHASE_BITS-1:0]     move_phase;
  logic [THRESHOLD_BITS-1:0] move_threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_point     <= '0;
      move_phase     <= '0;
      move_threshold <= '0;
    end else begin
      move_point     <= (state == DWELL) ? point + 9'd1 : point;
      move_phase     <= phase_origin + 6'(move_point[8:4] * phase_step);
      move_threshold <= threshold_origin + 7'(move_point[3:0] * threshold_step);
    end
  end

  // outputs change one cycle before the last dwell word of a point
  assign outputs_move = ((state == WAIT) && move_ready && !stop_now)
                     || ((state == DWELL) && (count == 16'd2) && last_repeat && !last_point && !stop_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_eye_phase     <= '0;
      phy_eye_threshold <= '0;
    end else if (outputs_move) begin
      phy_eye_phase     <= move_phase;
      phy_eye_threshold <= move_threshold;
    end
  end

  // position of the dwell at the front's outputs, for a rewind
  localparam int TAG_BITS = 3 + 9 + 1 + 1 + 8 + 4;

  logic [TAG_BITS-1:0] tag_line [FRONT_LATENCY];
  logic [TAG_BITS-1:0] tag_now;
  logic [7:0]          tag_pass;
  logic [3:0]          tag_repeat;
  logic [8:0]          spoiled_point;
  logic [7:0]          spoiled_pass;
  logic [3:0]          spoiled_repeat;

  assign tag_now = {state == DWELL, dwell_begin, last_word, point,
                    (pass_index == '0) && (repeat_index == '0), epoch, pass_index, repeat_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < FRONT_LATENCY; stage++) begin
        tag_line[stage] <= '0;
      end
    end else begin
      tag_line[0] <= tag_now;
      for (int stage = 1; stage < FRONT_LATENCY; stage++) begin
        tag_line[stage] <= tag_line[stage - 1];
      end
    end
  end

  assign {tag_dwell, tag_start, tag_last, tag_bin, tag_first, tag_epoch, tag_pass, tag_repeat}
    = tag_line[FRONT_LATENCY - 1];

  logic spoiled_clk;

  kazbek_clock_gate u_spoiled_gate (
    .clk       (clk),
    .enable    ((tag_dwell && tag_last) || rst),
    .test_mode (test_mode),
    .gated_clk (spoiled_clk)
  );

  always_ff @(posedge spoiled_clk) begin
    if (rst) begin
      spoiled_point  <= '0;
      spoiled_pass   <= '0;
      spoiled_repeat <= '0;
    end else begin
      spoiled_point  <= tag_bin;
      spoiled_pass   <= tag_pass;
      spoiled_repeat <= tag_repeat;
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      count        <= '0;
      dwell_begin  <= 1'b0;
      point        <= '0;
      pass_index   <= '0;
      repeat_index <= '0;
      wait_cycles  <= '0;
      drain_cycles <= '0;
      stopping     <= 1'b0;
      epoch        <= 1'b0;
      sweep_active <= 1'b0;
      sweep_done   <= 1'b0;
    end else if (start_sweep) begin
      state        <= enable ? WAIT : IDLE;
      point        <= '0;
      pass_index   <= '0;
      repeat_index <= '0;
      wait_cycles  <= '0;
      stopping     <= 1'b0;
      dwell_begin  <= 1'b0;
      sweep_active <= enable;
      sweep_done   <= !enable;
    end else if (state != IDLE && !enable) begin
      // a lane disabled during a sweep set leaves it as done
      state        <= IDLE;
      dwell_begin  <= 1'b0;
      sweep_active <= 1'b0;
      sweep_done   <= 1'b1;
    end else if (state != IDLE && dwell_spoiled && !stop_now) begin
      state        <= WAIT;
      point        <= spoiled_point;
      pass_index   <= spoiled_pass;
      repeat_index <= spoiled_repeat;
      wait_cycles  <= '0;
      dwell_begin  <= 1'b0;
      epoch        <= !epoch;
    end else begin
      if (stop_sweep && state != IDLE) begin
        stopping <= 1'b1;
      end
      dwell_begin <= 1'b0;

      case (state)
        WAIT: begin
          if (stop_now) begin
            state        <= DRAIN;
            drain_cycles <= '0;
          end else if (move_ready) begin
            state <= SETTLE;
            count <= 16'(settle) + 16'd1;
          end else if (wait_cycles != 2'd3) begin
            wait_cycles <= wait_cycles + 2'd1;
          end
        end

        SETTLE: begin
          if (stop_now) begin
            state        <= DRAIN;
            drain_cycles <= '0;
          end else if (count == 16'd1) begin
            state       <= DWELL;
            count       <= dwell;
            dwell_begin <= 1'b1;
          end else begin
            count <= count - 16'd1;
          end
        end

        DWELL: begin
          if (count != 16'd1) begin
            count <= count - 16'd1;
          end else if (stop_now || last_point) begin
            state        <= DRAIN;
            drain_cycles <= '0;
          end else if (!last_repeat) begin
            repeat_index <= repeat_index + 4'd1;
            count        <= dwell;
            dwell_begin  <= 1'b1;
          end else begin
            repeat_index <= '0;
            point        <= point + 9'd1;
            if (point == 9'(GRID_POINTS - 1)) begin
              pass_index <= pass_index + 8'd1;
            end
            if (settle == '0) begin
              state       <= DWELL;
              count       <= dwell;
              dwell_begin <= 1'b1;
            end else begin
              state <= SETTLE;
              count <= 16'(settle);
            end
          end
        end

        DRAIN: begin
          if (drain_cycles == 4'(DRAIN_CYCLES - 1)) begin
            state        <= IDLE;
            sweep_active <= 1'b0;
            sweep_done   <= !stopping;
          end else begin
            drain_cycles <= drain_cycles + 4'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign current_bin = point;

endmodule
