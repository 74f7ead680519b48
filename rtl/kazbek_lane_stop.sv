// Lane-bus stop of one lane, with the lane registers and the contour buffer.
// Every request is registered and passed on unchanged, and every response from further out is
// registered and passed back. Requests for this lane (and, at an end stop, for lanes beyond it)
// queue here and are served in order through a three-cycle pipeline that gives one response
// each. Broadcasts load the sweep copies or pulse a command as soon as they arrive.
module kazbek_lane_stop
  import kazbek_pkg::*;
#(
  parameter int LANE = 0,
  parameter bit END  = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  lane_request_t       request_in,
  output lane_request_t       request_out,
  input  lane_response_t      response_in,
  output lane_response_t      response_out,

  // front
  output logic                lane_enable,
  output logic [2:0]          pattern,
  output logic                invert,
  output logic [71:0]         mask,
  output logic                resync,
  output logic                snapshot,
  output logic                clear_counters,
  output logic                link_bits_load,
  output logic [63:0]         link_bits_value,
  input  logic                locked,
  input  logic [47:0]         link_errors_snapshot,
  input  logic [63:0]         link_bits_snapshot,
  input  logic [47:0]         eye_errors_snapshot,
  input  logic [63:0]         eye_bits_snapshot,

  // sequencer
  output logic                grid_load,
  output logic                timing_load,
  output logic [63:0]         config_data,
  output logic                start_sweep,
  output logic                stop_sweep,
  input  logic                sweep_active,
  input  logic                sweep_done,
  input  logic [8:0]          current_bin,

  // bin banks
  input  logic [1:0]          bank_busy,
  output logic [1:0]          bus_enable,
  output logic [7:0]          bus_address,
  input  logic [1:0][63:0]    bank_read_data
);

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_out <= '0;
    end else begin
      request_out <= request_in;
    end
  end

  // broadcasts
  logic broadcast;
  logic command;
  logic resync_command;

  assign broadcast   = request_out.valid && request_out.broadcast;
  assign command     = broadcast && (request_out.target == TARGET_COMMAND);
  assign grid_load   = broadcast && (request_out.target == TARGET_GLOBAL) && (request_out.address == 9'd2);
  assign timing_load = broadcast && (request_out.target == TARGET_GLOBAL) && (request_out.address == 9'd3);
  assign config_data = request_out.data;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot       <= 1'b0;
      clear_counters <= 1'b0;
      start_sweep    <= 1'b0;
      stop_sweep     <= 1'b0;
      resync_command <= 1'b0;
    end else begin
      snapshot       <= command && (request_out.address == {1'b0, CMD_SNAPSHOT});
      clear_counters <= command && (request_out.address == {1'b0, CMD_CLEAR_COUNTERS});
      start_sweep    <= command && (request_out.address == {1'b0, CMD_START_SWEEP});
      stop_sweep     <= command && (request_out.address == {1'b0, CMD_STOP_SWEEP});
      resync_command <= command && (request_out.address == {1'b0, CMD_RESYNC});
    end
  end

  // request kinds, decoded as a request enters the queue
  typedef enum logic [4:0] {
    KIND_ZERO,
    KIND_BANK_0,
    KIND_BANK_1,
    KIND_CONTOUR,
    KIND_STATE,
    KIND_LINK_ERRORS,
    KIND_LINK_BITS,
    KIND_EYE_ERRORS,
    KIND_EYE_BITS,
    KIND_CONTROL,
    KIND_MASK_LOW,
    KIND_MASK_HIGH,
    KIND_CONTOUR_WRITE,
    KIND_CONTROL_WRITE,
    KIND_MASK_LOW_WRITE,
    KIND_MASK_HIGH_WRITE,
    KIND_LINK_BITS_WRITE
  } kind_t;

  kind_t kind;

  always_comb begin
    kind = KIND_ZERO;
    if (request_out.lane == 4'(LANE)) begin
      case (request_out.target)
        TARGET_BINS: begin
          if (!request_out.write) begin
            kind = request_out.address[0] ? KIND_BANK_1 : KIND_BANK_0;
          end
        end
        TARGET_CONTOURS: begin
          kind = request_out.write ? KIND_CONTOUR_WRITE : KIND_CONTOUR;
        end
        TARGET_LANE_STATUS: begin
          if (!request_out.write) begin
            case (request_out.address)
              9'd0:    kind = KIND_STATE;
              9'd1:    kind = KIND_LINK_ERRORS;
              9'd2:    kind = KIND_LINK_BITS;
              9'd3:    kind = KIND_EYE_ERRORS;
              9'd4:    kind = KIND_EYE_BITS;
              default: kind = KIND_ZERO;
            endcase
          end
        end
        TARGET_LANE_CONFIG: begin
          case (request_out.address)
            9'd0:    kind = request_out.write ? KIND_CONTROL_WRITE : KIND_CONTROL;
            9'd1:    kind = request_out.write ? KIND_MASK_LOW_WRITE : KIND_MASK_LOW;
            9'd2:    kind = request_out.write ? KIND_MASK_HIGH_WRITE : KIND_MASK_HIGH;
            9'd3:    kind = request_out.write ? KIND_LINK_BITS_WRITE : KIND_ZERO;
            default: kind = KIND_ZERO;
          endcase
        end
        default: begin
          kind = KIND_ZERO;
        end
      endcase
    end
  end

  // request queue; a bin's word address is its number without bit 0
  typedef struct packed {
    kind_t       kind;
    logic [7:0]  address;
    logic [63:0] data;
  } entry_t;

  entry_t     entries [STOP_DEPTH];
  entry_t     head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic       push;
  logic       issue;

  // The east end stop also answers requests for lanes beyond it, so none is
  // lost; nothing lies beyond the west end, lane 0.
  localparam bit EAST_END = END && (LANE != 0);

  assign push = request_out.valid && !request_out.broadcast
             && ((request_out.lane == 4'(LANE)) || (EAST_END && (request_out.lane > 4'(LANE))));

  for (genvar slot = 0; slot < STOP_DEPTH; slot++) begin : g_entry
    logic   entry_load;
    logic   entry_clk;
    entry_t entry;

    assign entry_load = push && (write_pointer == 2'(slot));

    kazbek_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        entry.kind    <= kind;
        entry.address <= (request_out.target == TARGET_BINS) ? request_out.address[8:1] : request_out.address[7:0];
        entry.data    <= request_out.data;
      end
    end

    assign entries[slot] = entry;
  end

  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(push) - 3'(issue);
    end
  end

  // issue; bin reads wait for a free bank cycle, and nothing issues during reset so that the
  // kept contours and bins are never written by the state left from before it
  logic head_valid;
  logic head_bin_read;

  assign head_valid    = (fill != '0) && !rst;
  assign head_bin_read = (head.kind == KIND_BANK_0) || (head.kind == KIND_BANK_1);
  assign issue         = head_valid && !(head_bin_read && bank_busy[head.kind == KIND_BANK_1]);

  assign bus_enable[0] = head_valid && (head.kind == KIND_BANK_0) && !bank_busy[0];
  assign bus_enable[1] = head_valid && (head.kind == KIND_BANK_1) && !bank_busy[1];
  assign bus_address   = head.address;

  // contour buffer
  logic [63:0] contour_read_data;

  kazbek_ram_128x64 u_contours (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (head_valid && ((head.kind == KIND_CONTOUR) || (head.kind == KIND_CONTOUR_WRITE))),
    .write      (head.kind == KIND_CONTOUR_WRITE),
    .address    (head.address[6:0]),
    .write_data (head.data),
    .read_data  (contour_read_data)
  );

  // lane configuration; writes never wait
  logic        control_write;
  logic        mask_low_write;
  logic        mask_high_write;
  logic        control_clk;
  logic        mask_low_clk;
  logic        mask_high_clk;
  logic [63:0] mask_low;
  logic [7:0]  mask_high;

  assign control_write   = head_valid && (head.kind == KIND_CONTROL_WRITE);
  assign mask_low_write  = head_valid && (head.kind == KIND_MASK_LOW_WRITE);
  assign mask_high_write = head_valid && (head.kind == KIND_MASK_HIGH_WRITE);
  assign link_bits_load  = head_valid && (head.kind == KIND_LINK_BITS_WRITE);
  assign link_bits_value = head.data;

  kazbek_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_write | rst),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  kazbek_clock_gate u_mask_low_gate (
    .clk       (clk),
    .enable    (mask_low_write | rst),
    .test_mode (test_mode),
    .gated_clk (mask_low_clk)
  );

  kazbek_clock_gate u_mask_high_gate (
    .clk       (clk),
    .enable    (mask_high_write | rst),
    .test_mode (test_mode),
    .gated_clk (mask_high_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      lane_enable <= 1'b0;
      pattern     <= 3'd4;
      invert      <= 1'b0;
    end else if (control_write) begin
      lane_enable <= head.data[0];
      pattern     <= head.data[3:1];
      invert      <= head.data[4];
    end
  end

  always_ff @(posedge mask_low_clk) begin
    if (rst) begin
      mask_low <= '1;
    end else if (mask_low_write) begin
      mask_low <= head.data;
    end
  end

  always_ff @(posedge mask_high_clk) begin
    if (rst) begin
      mask_high <= '1;
    end else if (mask_high_write) begin
      mask_high <= head.data[7:0];
    end
  end

  assign mask = {mask_high, mask_low};

  // resync follows the new control value by a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b0;
    end else begin
      resync <= resync_command || control_write;
    end
  end

  // response pipeline: select, read register, response register
  logic        select_valid;
  kind_t       select_kind;
  logic        read_valid;
  logic [63:0] read_data;
  logic [63:0] lane_state;

  assign lane_state = {39'b0, current_bin, 12'b0, sweep_done, sweep_active, lane_enable, locked};

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      select_kind   <= KIND_ZERO;
      read_valid    <= 1'b0;
    end else begin
      select_valid  <= issue;
      select_kind   <= head.kind;
      read_valid    <= select_valid;
    end
  end

  // The enable stays inside as well, so the register keeps the name that the late change's netlist
  // script finds it by.
  logic read_clk;

  kazbek_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (select_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (select_valid) begin
      case (select_kind)
        KIND_BANK_0:      read_data <= bank_read_data[0];
        KIND_BANK_1:      read_data <= bank_read_data[1];
        KIND_CONTOUR:     read_data <= contour_read_data;
        KIND_STATE:       read_data <= lane_state;
        KIND_LINK_ERRORS: read_data <= {16'b0, link_errors_snapshot};
        KIND_LINK_BITS:   read_data <= link_bits_snapshot;
        KIND_EYE_ERRORS:  read_data <= {16'b0, eye_errors_snapshot};
        KIND_EYE_BITS:    read_data <= eye_bits_snapshot;
        KIND_CONTROL:     read_data <= {59'b0, invert, pattern, lane_enable};
        KIND_MASK_LOW:    read_data <= mask[63:0];
        KIND_MASK_HIGH:   read_data <= {56'b0, mask[71:64]};
        default:          read_data <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_out <= '0;
    end else begin
      response_out.valid <= response_in.valid || read_valid;
      response_out.data  <= response_in.valid ? response_in.data : read_data;
    end
  end

  // checks
  one_response_a_cycle: assert property (@(posedge clk) disable iff (rst) !(response_in.valid && read_valid));
  queue_not_over: assert property (@(posedge clk) disable iff (rst) !(push && !issue && fill == 3'(STOP_DEPTH)));

endmodule
