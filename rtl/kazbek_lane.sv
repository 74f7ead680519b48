// One lane: front, sweep sequencer, bin accumulator and lane-bus stop
module kazbek_lane
  import kazbek_pkg::*;
#(
  parameter int LANE = 0,
  parameter bit END  = 1'b0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_mode,
  input  logic [71:0]    phy_main_data,
  input  logic [71:0]    phy_eye_data,
  input  logic           phy_lane_ready,
  output logic [5:0]     phy_eye_phase,
  output logic [6:0]     phy_eye_threshold,
  input  lane_request_t  request_in,
  output lane_request_t  request_out,
  input  lane_response_t response_in,
  output lane_response_t response_out,
  output logic           status_locked,
  output logic           status_enabled,
  output logic           status_sweep_active,
  output logic           status_sweep_done
);

  // stop to front
  logic        lane_enable;
  logic [2:0]  pattern;
  logic        invert;
  logic [71:0] mask;
  logic        resync;
  logic        snapshot;
  logic        clear_counters;
  logic        link_bits_load;
  logic [63:0] link_bits_value;

  // front outputs
  logic        word_compared;
  logic [6:0]  eye_errors;
  logic        locked;
  logic [47:0] link_errors_snapshot;
  logic [63:0] link_bits_snapshot;
  logic [47:0] eye_errors_snapshot;
  logic [63:0] eye_bits_snapshot;

  // stop to sequencer
  logic        grid_load;
  logic        timing_load;
  logic [63:0] config_data;
  logic        start_sweep;
  logic        stop_sweep;

  // sequencer to accumulator
  logic        tag_dwell;
  logic        tag_start;
  logic        tag_last;
  logic [8:0]  tag_bin;
  logic        tag_first;
  logic        tag_epoch;
  logic        epoch;
  logic        dwell_spoiled;
  logic        sweep_active;
  logic        sweep_done;
  logic [8:0]  current_bin;

  // bin banks
  logic [1:0]       bank_busy;
  logic [1:0]       bus_enable;
  logic [7:0]       bus_address;
  logic [1:0][63:0] bank_read_data;

  kazbek_lane_front u_front (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .phy_main_data        (phy_main_data),
    .phy_eye_data         (phy_eye_data),
    .phy_lane_ready       (phy_lane_ready),
    .enable               (lane_enable),
    .pattern              (pattern),
    .invert               (invert),
    .mask                 (mask),
    .resync               (resync),
    .snapshot             (snapshot),
    .clear_counters       (clear_counters),
    .link_bits_load       (link_bits_load),
    .link_bits_value      (link_bits_value),
    .word_compared        (word_compared),
    .eye_errors           (eye_errors),
    .locked               (locked),
    .link_errors_snapshot (link_errors_snapshot),
    .link_bits_snapshot   (link_bits_snapshot),
    .eye_errors_snapshot  (eye_errors_snapshot),
    .eye_bits_snapshot    (eye_bits_snapshot)
  );

  kazbek_sweep_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .grid_load         (grid_load),
    .timing_load       (timing_load),
    .config_data       (config_data),
    .start_sweep       (start_sweep),
    .stop_sweep        (stop_sweep),
    .enable            (lane_enable),
    .locked            (locked),
    .phy_eye_phase     (phy_eye_phase),
    .phy_eye_threshold (phy_eye_threshold),
    .tag_dwell         (tag_dwell),
    .tag_start         (tag_start),
    .tag_last          (tag_last),
    .tag_bin           (tag_bin),
    .tag_first         (tag_first),
    .tag_epoch         (tag_epoch),
    .epoch             (epoch),
    .dwell_spoiled     (dwell_spoiled),
    .sweep_active      (sweep_active),
    .sweep_done        (sweep_done),
    .current_bin       (current_bin)
  );

  kazbek_bin_accumulator u_accumulator (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .word_compared  (word_compared),
    .eye_errors     (eye_errors),
    .tag_dwell      (tag_dwell),
    .tag_start      (tag_start),
    .tag_last       (tag_last),
    .tag_bin        (tag_bin),
    .tag_first      (tag_first),
    .tag_epoch      (tag_epoch),
    .epoch          (epoch),
    .dwell_spoiled  (dwell_spoiled),
    .bank_busy      (bank_busy),
    .bus_enable     (bus_enable),
    .bus_address    (bus_address),
    .bank_read_data (bank_read_data)
  );

  kazbek_lane_stop #(
    .LANE (LANE),
    .END  (END)
  ) u_stop (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .request_in           (request_in),
    .request_out          (request_out),
    .response_in          (response_in),
    .response_out         (response_out),
    .lane_enable          (lane_enable),
    .pattern              (pattern),
    .invert               (invert),
    .mask                 (mask),
    .resync               (resync),
    .snapshot             (snapshot),
    .clear_counters       (clear_counters),
    .link_bits_load       (link_bits_load),
    .link_bits_value      (link_bits_value),
    .locked               (locked),
    .link_errors_snapshot (link_errors_snapshot),
    .link_bits_snapshot   (link_bits_snapshot),
    .eye_errors_snapshot  (eye_errors_snapshot),
    .eye_bits_snapshot    (eye_bits_snapshot),
    .grid_load            (grid_load),
    .timing_load          (timing_load),
    .config_data          (config_data),
    .start_sweep          (start_sweep),
    .stop_sweep           (stop_sweep),
    .sweep_active         (sweep_active),
    .sweep_done           (sweep_done),
    .current_bin          (current_bin),
    .bank_busy            (bank_busy),
    .bus_enable           (bus_enable),
    .bus_address          (bus_address),
    .bank_read_data       (bank_read_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_locked       <= 1'b0;
      status_enabled      <= 1'b0;
      status_sweep_active <= 1'b0;
      status_sweep_done   <= 1'b0;
    end else begin
      status_locked       <= locked;
      status_enabled      <= lane_enable;
      status_sweep_active <= sweep_active;
      status_sweep_done   <= sweep_done;
    end
  end

endmodule
