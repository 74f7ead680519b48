// Inbound packet decode, checks, global registers and commands
//
// Packets are taken one at a time: the header is registered, checked in the next cycle and acted
// on in the one after. Lane configuration writes and commands go out as lane-bus transfers of one
// request each, table loads go to the fit engine's table port, and read jobs and error beats go to
// the read engine. A faulty packet gets exactly one error beat and the rest of it is dropped up to
// its tlast. A new header is only taken once the read engine has collected the words of the last
// read, so every packet sees the effects of the ones before it.
module kazbek_packet_parser
  import kazbek_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                main_reset,
  input  logic                link_reset,
  input  logic                test_mode,

  input  logic                in_valid,
  input  logic [63:0]         in_data,
  input  logic                in_last,
  output logic                in_ready,

  input  logic [LANES-1:0]    lane_locked,
  input  logic [LANES-1:0]    lane_enabled,
  input  logic [LANES-1:0]    lane_sweep_active,
  input  logic [LANES-1:0]    lane_sweep_done,

  output logic                bus_request,
  input  logic                bus_grant,
  output lane_request_t       request,
  input  logic                request_ready,
  input  logic                response_valid,

  output logic                fit_start,
  output logic [LANES-1:0]    fit_lanes_enabled,
  output logic [15:0]         fit_target_0,
  output logic [15:0]         fit_target_1,
  output logic [7:0]          fit_passes,
  output logic [3:0]          fit_repeats,
  output logic [15:0]         fit_dwell,
  input  logic                fit_busy,
  input  logic                fit_done,
  output logic                table_write,
  output logic [7:0]          table_address,
  output logic [31:0]         table_data,

  output logic                job_valid,
  output logic                job_error,
  output logic [63:0]         job_beat,
  input  logic                job_ready,
  input  logic                read_collecting,
  output logic [5*64-1:0]     global_words
);

  typedef enum logic [3:0] {
    HEADER,
    DECODE,
    DISPATCH,
    CONFIG_BEAT,
    CONFIG_CHECK,
    TABLE_BEAT,
    TABLE_HIGH,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_NEXT,
    SETTLE,
    ANSWER,
    DROP
  } state_t;

  typedef enum logic [2:0] {
    STEP_GRID,
    STEP_TIMING,
    STEP_COMMAND,
    STEP_FENCE_WEST,
    STEP_FENCE_EAST
  } step_t;

  state_t state;
  step_t  step;

  // lane status
  logic [LANES-1:0] locked;
  logic [LANES-1:0] enabled;
  logic [LANES-1:0] sweeping;
  logic [LANES-1:0] swept;

  always_ff @(posedge clk) begin
    locked   <= lane_locked;
    enabled  <= lane_enabled;
    sweeping <= lane_sweep_active;
    swept    <= lane_sweep_done;
  end

  // global registers
  logic [63:0] timestamp;
  logic [63:0] timestamp_snapshot;
  logic [5:0]  phase_origin;
  logic [5:0]  phase_step;
  logic [6:0]  threshold_origin;
  logic [6:0]  threshold_step;
  logic [15:0] dwell;
  logic [7:0]  settle;
  logic [3:0]  repeats;
  logic [7:0]  passes;
  logic [31:0] fit_targets;
  logic        sweep_hold;
  logic        fit_hold;
  logic        fit_finished;
  logic        sweep_active;
  logic        fit_active;
  logic [63:0] global_state;
  logic [63:0] sweep_grid;
  logic [63:0] sweep_timing;

  // Lane status lags a broadcast by the chain, so the parser holds sweep active itself from
  // START_SWEEP until the fence reads have come back from both chain ends.
  assign sweep_active = sweep_hold | (|sweeping);
  assign fit_active   = fit_hold | fit_busy;

  assign global_state = {36'd0, 4'(LANES), 5'd0, fit_finished, fit_active, sweep_active, 8'(swept), 8'(locked)};
  assign sweep_grid   = {33'd0, threshold_step, 1'b0, threshold_origin, 2'd0, phase_step, 2'd0, phase_origin};
  assign sweep_timing = {24'd0, passes, 4'd0, repeats, settle, dwell};
  assign global_words = {32'd0, fit_targets, sweep_timing, sweep_grid, timestamp_snapshot, global_state};

  assign fit_lanes_enabled = enabled;
  assign fit_target_0      = fit_targets[15:0];
  assign fit_target_1      = fit_targets[31:16];

  always_ff @(posedge clk) begin
    if (main_reset) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 64'd1;
    end
  end

  // header fields
  logic [7:0]  opcode;
  logic [3:0]  lane;
  logic [3:0]  target;
  logic [15:0] address;
  logic [15:0] count;
  logic        header_last;
  logic [7:0]  command;

  assign command = address[7:0];

  // header checks
  logic        lane_target;
  logic        lane_bad;
  logic [9:0]  target_words;
  logic [16:0] read_end;
  logic        read_range_bad;
  logic        config_register_bad;
  logic        table_range_bad;
  logic        command_known;
  logic        command_busy;
  logic [7:0]  check_error;
  logic [7:0]  decode_error;

  assign lane_target = (target <= TARGET_LANE_CONFIG);
  assign lane_bad    = lane_target & (int'(lane) >= LANES);
  assign read_end    = {1'b0, address} + {1'b0, count};

  always_comb begin
    case (target)
      TARGET_BINS:        target_words = 10'd512;
      TARGET_CONTOURS:    target_words = 10'd128;
      TARGET_LANE_CONFIG: target_words = 10'd4;
      default:            target_words = 10'd5;
    endcase
  end

  assign read_range_bad      = (target > TARGET_GLOBAL) | (count == 16'd0) | (count > 16'd128) | (read_end > {7'd0, target_words});
  assign config_register_bad = (target < TARGET_LANE_CONFIG)
                             | ((target == TARGET_LANE_CONFIG) & (address > 16'd3))
                             | ((target == TARGET_GLOBAL) & ((address < 16'd2) | (address > 16'd4)));
  assign table_range_bad     = address[0] | (address > 16'd255);
  assign command_known       = (address >= 16'(CMD_SNAPSHOT)) & (address <= 16'(CMD_RESYNC));
  assign command_busy        = ((command == CMD_START_SWEEP) | (command == CMD_START_FIT)) & (sweep_active | fit_active);

  always_comb begin
    check_error = 8'd0;
    case (opcode)
      OP_WRITE_CONFIG: begin
        if (header_last) begin
          check_error = ERR_LENGTH;
        end else if (lane_bad) begin
          check_error = ERR_LANE;
        end else if (target > TARGET_GLOBAL) begin
          check_error = ERR_RANGE;
        end else if (config_register_bad) begin
          check_error = ERR_REGISTER;
        end
      end
      OP_LOAD_TABLE: begin
        if (header_last) begin
          check_error = ERR_LENGTH;
        end else if (table_range_bad) begin
          check_error = ERR_RANGE;
        end else if (fit_active) begin
          check_error = ERR_BUSY;
        end
      end
      OP_COMMAND: begin
        if (!header_last) begin
          check_error = ERR_LENGTH;
        end else if (!command_known) begin
          check_error = ERR_COMMAND;
        end else if (command_busy) begin
          check_error = ERR_BUSY;
        end
      end
      OP_READ: begin
        if (!header_last) begin
          check_error = ERR_LENGTH;
        end else if (lane_bad) begin
          check_error = ERR_LANE;
        end else if (read_range_bad) begin
          check_error = ERR_RANGE;
        end
      end
      default: begin
        check_error = ERR_OPCODE;
      end
    endcase
  end

  // lane-bus transfer
  lane_request_t bus_operation;
  logic          request_accept;
  logic          command_accept;
  logic          transfer_done;

  // Nothing is issued in a cycle of link reset, because the registers that a command sets in the cycle
  // of its acceptance sit on both sides of that reset, and a command must take effect whole or not at all.
  assign bus_request    = (state == BUS_ISSUE) | (state == BUS_WAIT);
  assign request_accept = (state == BUS_ISSUE) & bus_grant & request_ready & ~link_reset;
  assign command_accept = request_accept & (opcode == OP_COMMAND) & (step == STEP_COMMAND);
  assign transfer_done  = (request_accept & bus_operation.broadcast) | ((state == BUS_WAIT) & response_valid);

  always_comb begin
    request       = bus_operation;
    request.valid = (state == BUS_ISSUE) & bus_grant & ~link_reset;
  end

  // inbound beats
  always_comb begin
    case (state)
      HEADER:      in_ready = ~read_collecting;
      CONFIG_BEAT: in_ready = 1'b1;
      TABLE_BEAT:  in_ready = 1'b1;
      DROP:        in_ready = 1'b1;
      default:     in_ready = 1'b0;
    endcase
  end

  // packet sequence
  logic [63:0] config_data;
  logic        config_last;
  logic [8:0]  table_pointer;
  logic [31:0] table_high;
  logic        table_last;
  logic        drop_after;
  logic [2:0]  settle_count;
  logic        take;

  assign take      = in_valid & in_ready;
  assign job_valid = (state == ANSWER);

  // nothing in the sequence changes while a header is awaited and no pulse is to be ended
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = link_reset | (state != HEADER) | take | table_write | fit_start;

  kazbek_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .test_mode (test_mode),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (link_reset) begin
      state       <= HEADER;
      table_write <= 1'b0;
      fit_start   <= 1'b0;
      sweep_hold  <= 1'b0;
    end else begin
      table_write <= 1'b0;
      fit_start   <= 1'b0;

      case (state)
        HEADER: begin
          if (take) begin
            opcode      <= in_data[63:56];
            lane        <= in_data[55:52];
            target      <= in_data[51:48];
            address     <= in_data[31:16];
            count       <= in_data[15:0];
            header_last <= in_last;
            state       <= DECODE;
          end
        end

        DECODE: begin
          decode_error <= check_error;
          state        <= DISPATCH;
        end

        DISPATCH: begin
          if ((opcode == OP_WRITE_CONFIG) && !header_last) begin
            state <= CONFIG_BEAT;
          end else if (decode_error != 8'd0) begin
            job_error  <= 1'b1;
            job_beat   <= {OP_ERROR, lane, target, decode_error, opcode, address, count};
            drop_after <= ~header_last;
            state      <= ANSWER;
          end else if (opcode == OP_LOAD_TABLE) begin
            table_pointer <= address[8:0];
            state         <= TABLE_BEAT;
          end else if (opcode == OP_READ) begin
            job_error  <= 1'b0;
            job_beat   <= {OP_READ_DATA, lane, target, 16'd0, address, count};
            drop_after <= 1'b0;
            state      <= ANSWER;
          end else begin
            bus_operation           <= '0;
            bus_operation.broadcast <= 1'b1;
            if (command == CMD_START_SWEEP) begin
              bus_operation.target  <= TARGET_GLOBAL;
              bus_operation.address <= 9'd2;
              bus_operation.data    <= sweep_grid;
              step                  <= STEP_GRID;
            end else begin
              bus_operation.target  <= TARGET_COMMAND;
              bus_operation.address <= 9'(command);
              step                  <= STEP_COMMAND;
            end
            state <= BUS_ISSUE;
          end
        end

        CONFIG_BEAT: begin
          if (take) begin
            config_data <= in_data;
            config_last <= in_last;
            state       <= CONFIG_CHECK;
          end
        end

        CONFIG_CHECK: begin
          job_error  <= 1'b1;
          drop_after <= 1'b0;
          if (!config_last) begin
            job_beat   <= {OP_ERROR, lane, target, ERR_LENGTH, opcode, address, count};
            drop_after <= 1'b1;
            state      <= ANSWER;
          end else if (decode_error != 8'd0) begin
            job_beat <= {OP_ERROR, lane, target, decode_error, opcode, address, count};
            state    <= ANSWER;
          end else if ((target == TARGET_LANE_CONFIG) && (address == 16'd0) && (config_data[3:1] > 3'd4)) begin
            job_beat <= {OP_ERROR, lane, target, ERR_REGISTER, opcode, address, count};
            state    <= ANSWER;
          end else if (target == TARGET_GLOBAL) begin
            state <= HEADER;
          end else begin
            bus_operation.broadcast <= 1'b0;
            bus_operation.lane      <= lane;
            bus_operation.write     <= 1'b1;
            bus_operation.target    <= target;
            bus_operation.address   <= address[8:0];
            bus_operation.data      <= config_data;
            state                   <= BUS_ISSUE;
          end
        end

        TABLE_BEAT: begin
          if (take) begin
            if (table_pointer[8]) begin
              job_error  <= 1'b1;
              job_beat   <= {OP_ERROR, lane, target, ERR_RANGE, opcode, address, count};
              drop_after <= ~in_last;
              state      <= ANSWER;
            end else begin
              table_write   <= 1'b1;
              table_address <= table_pointer[7:0];
              table_data    <= in_data[31:0];
              table_high    <= in_data[63:32];
              table_last    <= in_last;
              state         <= TABLE_HIGH;
            end
          end
        end

        TABLE_HIGH: begin
          table_write   <= 1'b1;
          table_address <= table_pointer[7:0] + 8'd1;
          table_data    <= table_high;
          table_pointer <= table_pointer + 9'd2;
          state         <= table_last ? HEADER : TABLE_BEAT;
        end

        BUS_ISSUE: begin
          if (command_accept) begin
            fit_start <= (command == CMD_START_FIT);
            if (command == CMD_START_SWEEP) begin
              sweep_hold <= 1'b1;
            end
          end
          if (transfer_done) begin
            state <= BUS_NEXT;
          end else if (request_accept) begin
            state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (transfer_done) begin
            state <= BUS_NEXT;
          end
        end

        // next request of a command, with bus_request low for a cycle in between
        BUS_NEXT: begin
          state                   <= BUS_ISSUE;
          bus_operation.broadcast <= 1'b1;
          bus_operation.target    <= TARGET_GLOBAL;
          case (step)
            STEP_GRID: begin
              bus_operation.address <= 9'd3;
              bus_operation.data    <= sweep_timing;
              step                  <= STEP_TIMING;
            end
            STEP_TIMING: begin
              bus_operation.target  <= TARGET_COMMAND;
              bus_operation.address <= 9'(command);
              bus_operation.data    <= '0;
              step                  <= STEP_COMMAND;
            end
            STEP_COMMAND: begin
              bus_operation.broadcast <= 1'b0;
              bus_operation.lane      <= 4'd0;
              bus_operation.target    <= TARGET_LANE_STATUS;
              bus_operation.address   <= 9'd0;
              step                    <= STEP_FENCE_WEST;
              if (command != CMD_START_SWEEP) begin
                state <= HEADER;
              end
            end
            STEP_FENCE_WEST: begin
              bus_operation.broadcast <= 1'b0;
              bus_operation.lane      <= 4'(LANES - 1);
              bus_operation.target    <= TARGET_LANE_STATUS;
              step                    <= STEP_FENCE_EAST;
            end
            default: begin
              settle_count <= '0;
              state        <= SETTLE;
            end
          endcase
          if (opcode != OP_COMMAND) begin
            state <= HEADER;
          end
        end

        // lane status registers catch up with the fence
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd7) begin
            sweep_hold <= 1'b0;
            state      <= HEADER;
          end
        end

        ANSWER: begin
          if (job_ready) begin
            state <= drop_after ? DROP : HEADER;
          end
        end

        DROP: begin
          if (take && in_last) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // register writes and command effects, each group on its own gated clock
  logic global_write;
  logic grid_write;
  logic timing_write;
  logic targets_write;
  logic snapshot_take;
  logic sweep_take;

  assign global_write  = (state == CONFIG_CHECK) && config_last && (decode_error == 8'd0) && (target == TARGET_GLOBAL);
  assign grid_write    = global_write && (address[2:0] == 3'd2);
  assign timing_write  = global_write && (address[2:0] == 3'd3);
  assign targets_write = global_write && (address[2:0] != 3'd2) && (address[2:0] != 3'd3);
  assign snapshot_take = command_accept && (command == CMD_SNAPSHOT);
  assign sweep_take    = command_accept && (command == CMD_START_SWEEP);

  logic grid_clk;
  logic timing_clk;
  logic targets_clk;
  logic snapshot_clk;
  logic sweep_copy_clk;

  kazbek_clock_gate u_grid_gate (
    .clk       (clk),
    .enable    (grid_write | main_reset),
    .test_mode (test_mode),
    .gated_clk (grid_clk)
  );

  kazbek_clock_gate u_timing_gate (
    .clk       (clk),
    .enable    (timing_write | main_reset),
    .test_mode (test_mode),
    .gated_clk (timing_clk)
  );

  kazbek_clock_gate u_targets_gate (
    .clk       (clk),
    .enable    (targets_write | main_reset),
    .test_mode (test_mode),
    .gated_clk (targets_clk)
  );

  kazbek_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take | main_reset),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  kazbek_clock_gate u_sweep_copy_gate (
    .clk       (clk),
    .enable    (sweep_take | main_reset),
    .test_mode (test_mode),
    .gated_clk (sweep_copy_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (main_reset) begin
      phase_origin     <= '0;
      phase_step       <= '0;
      threshold_origin <= '0;
      threshold_step   <= '0;
    end else begin
      phase_origin     <= config_data[5:0];
      phase_step       <= config_data[13:8];
      threshold_origin <= config_data[22:16];
      threshold_step   <= config_data[30:24];
    end
  end

  always_ff @(posedge timing_clk) begin
    if (main_reset) begin
      dwell   <= 16'd4;
      settle  <= 8'd0;
      repeats <= 4'd1;
      passes  <= 8'd1;
    end else begin
      dwell   <= config_data[15:0];
      settle  <= config_data[23:16];
      repeats <= config_data[27:24];
      passes  <= config_data[39:32];
    end
  end

  always_ff @(posedge targets_clk) begin
    if (main_reset) begin
      fit_targets <= '0;
    end else begin
      fit_targets <= config_data[31:0];
    end
  end

  always_ff @(posedge snapshot_clk) begin
    if (main_reset) begin
      timestamp_snapshot <= '0;
    end else begin
      timestamp_snapshot <= timestamp;
    end
  end

  always_ff @(posedge sweep_copy_clk) begin
    if (main_reset) begin
      fit_dwell   <= 16'd4;
      fit_repeats <= 4'd1;
      fit_passes  <= 8'd1;
    end else begin
      fit_dwell   <= dwell;
      fit_repeats <= repeats;
      fit_passes  <= passes;
    end
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      fit_hold     <= 1'b0;
      fit_finished <= 1'b0;
    end else if (command_accept && (command == CMD_START_FIT)) begin
      fit_hold     <= 1'b1;
      fit_finished <= 1'b0;
    end else begin
      if (fit_busy || fit_done) begin
        fit_hold <= 1'b0;
      end
      if (fit_done) begin
        fit_finished <= 1'b1;
      end
    end
  end

endmodule
