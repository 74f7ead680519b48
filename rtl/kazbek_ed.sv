// Kazbek-ED top: lanes in two chains around the middle units
module kazbek_ed
  import kazbek_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk_main,
  input  logic                   clk_fabric,
  input  logic                   rst_main_n,
  input  logic                   rst_fabric_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [2*LANES+2:0]     scan_in,
  output logic [2*LANES+2:0]     scan_out,

  input  logic [72*LANES-1:0]    phy_main_data,
  input  logic [72*LANES-1:0]    phy_eye_data,
  input  logic [LANES-1:0]       phy_lane_ready,
  output logic [6*LANES-1:0]     phy_eye_phase,
  output logic [7*LANES-1:0]     phy_eye_threshold,

  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready
);

  localparam int WEST_LANES = LANES / 2;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic main_reset;
  logic main_link_reset;
  logic fabric_reset;
  logic fabric_link_reset;
  logic fabric_stop_next;

  kazbek_reset_control u_reset_control (
    .clk_main          (clk_main),
    .clk_fabric        (clk_fabric),
    .rst_main_n        (rst_main_n),
    .rst_fabric_n      (rst_fabric_n),
    .main_reset        (main_reset),
    .main_link_reset   (main_link_reset),
    .fabric_reset      (fabric_reset),
    .fabric_link_reset (fabric_link_reset),
    .fabric_stop_next  (fabric_stop_next)
  );

  // packet port and FIFOs
  logic        inbound_write;
  logic [64:0] inbound_write_data;
  logic        inbound_full_next;
  logic        inbound_valid;
  logic [64:0] inbound_data;
  logic        inbound_ready;
  logic        outbound_write;
  logic [64:0] outbound_write_data;
  logic        outbound_full;
  logic        outbound_valid;
  logic [64:0] outbound_data;
  logic        outbound_ready;

  kazbek_fabric_port u_fabric_port (
    .clk_fabric        (clk_fabric),
    .fabric_reset      (fabric_reset),
    .fabric_link_reset (fabric_link_reset),
    .fabric_stop_next  (fabric_stop_next),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .inbound_write     (inbound_write),
    .inbound_data      (inbound_write_data),
    .inbound_full_next (inbound_full_next),
    .outbound_valid    (outbound_valid),
    .outbound_data     (outbound_data),
    .outbound_ready    (outbound_ready)
  );

  kazbek_async_fifo u_inbound_fifo (
    .test_mode       (test_mode),
    .write_clk       (clk_fabric),
    .write_reset     (fabric_link_reset),
    .write_enable    (inbound_write),
    .write_data      (inbound_write_data),
    .write_full      (),
    .write_full_next (inbound_full_next),
    .read_clk        (clk_main),
    .read_reset      (main_link_reset),
    .read_ready      (inbound_ready),
    .read_valid      (inbound_valid),
    .read_data       (inbound_data)
  );

  kazbek_async_fifo u_outbound_fifo (
    .test_mode       (test_mode),
    .write_clk       (clk_main),
    .write_reset     (main_link_reset),
    .write_enable    (outbound_write),
    .write_data      (outbound_write_data),
    .write_full      (outbound_full),
    .write_full_next (),
    .read_clk        (clk_fabric),
    .read_reset      (fabric_link_reset),
    .read_ready      (outbound_ready),
    .read_valid      (outbound_valid),
    .read_data       (outbound_data)
  );

  // lane status
  logic [LANES-1:0] lane_locked;
  logic [LANES-1:0] lane_enabled;
  logic [LANES-1:0] lane_sweep_active;
  logic [LANES-1:0] lane_sweep_done;

  // lane bus masters: parser, read engine, fit engine
  logic [2:0]           bus_request;
  logic [2:0]           bus_grant;
  lane_request_t [2:0]  master_request;
  logic [2:0]           request_ready;
  lane_response_t [2:0] master_response;
  lane_request_t        west_request;
  lane_request_t        east_request;
  lane_response_t       west_response;
  lane_response_t       east_response;

  // parser
  logic                fit_start;
  logic [LANES-1:0]    fit_lanes_enabled;
  logic [15:0]         fit_target_0;
  logic [15:0]         fit_target_1;
  logic [7:0]          fit_passes;
  logic [3:0]          fit_repeats;
  logic [15:0]         fit_dwell;
  logic                fit_busy;
  logic                fit_done;
  logic                table_write;
  logic [7:0]          table_address;
  logic [31:0]         table_data;
  logic                job_valid;
  logic                job_error;
  logic [63:0]         job_beat;
  logic                job_ready;
  logic                read_collecting;
  logic [5*64-1:0]     global_words;

  kazbek_packet_parser #(
    .LANES (LANES)
  ) u_packet_parser (
    .clk               (clk_main),
    .main_reset        (main_reset),
    .link_reset        (main_link_reset),
    .test_mode         (test_mode),
    .in_valid          (inbound_valid),
    .in_data           (inbound_data[63:0]),
    .in_last           (inbound_data[64]),
    .in_ready          (inbound_ready),
    .lane_locked       (lane_locked),
    .lane_enabled      (lane_enabled),
    .lane_sweep_active (lane_sweep_active),
    .lane_sweep_done   (lane_sweep_done),
    .bus_request       (bus_request[0]),
    .bus_grant         (bus_grant[0]),
    .request           (master_request[0]),
    .request_ready     (request_ready[0]),
    .response_valid    (master_response[0].valid),
    .fit_start         (fit_start),
    .fit_lanes_enabled (fit_lanes_enabled),
    .fit_target_0      (fit_target_0),
    .fit_target_1      (fit_target_1),
    .fit_passes        (fit_passes),
    .fit_repeats       (fit_repeats),
    .fit_dwell         (fit_dwell),
    .fit_busy          (fit_busy),
    .fit_done          (fit_done),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .job_valid         (job_valid),
    .job_error         (job_error),
    .job_beat          (job_beat),
    .job_ready         (job_ready),
    .read_collecting   (read_collecting),
    .global_words      (global_words)
  );

  kazbek_read_engine u_read_engine (
    .clk           (clk_main),
    .link_reset    (main_link_reset),
    .test_mode     (test_mode),
    .job_valid     (job_valid),
    .job_error     (job_error),
    .job_beat      (job_beat),
    .job_ready     (job_ready),
    .collecting    (read_collecting),
    .global_words  (global_words),
    .bus_request   (bus_request[1]),
    .bus_grant     (bus_grant[1]),
    .request       (master_request[1]),
    .request_ready (request_ready[1]),
    .response      (master_response[1]),
    .out_write     (outbound_write),
    .out_data      (outbound_write_data),
    .out_full      (outbound_full)
  );

  kazbek_fit_engine #(
    .LANES (LANES)
  ) u_fit_engine (
    .clk           (clk_main),
    .rst           (main_reset),
    .test_mode     (test_mode),
    .start         (fit_start),
    .lanes_enabled (fit_lanes_enabled),
    .target_0      (fit_target_0),
    .target_1      (fit_target_1),
    .passes        (fit_passes),
    .repeats       (fit_repeats),
    .dwell         (fit_dwell),
    .busy          (fit_busy),
    .done          (fit_done),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .bus_request   (bus_request[2]),
    .bus_grant     (bus_grant[2]),
    .request       (master_request[2]),
    .request_ready (request_ready[2]),
    .response      (master_response[2])
  );

  kazbek_lane_bus_arbiter #(
    .LANES (LANES)
  ) u_lane_bus_arbiter (
    .clk           (clk_main),
    .reset         (main_reset),
    .bus_request   (bus_request),
    .bus_grant     (bus_grant),
    .requests      (master_request),
    .request_ready (request_ready),
    .responses     (master_response),
    .west_request  (west_request),
    .east_request  (east_request),
    .west_response (west_response),
    .east_response (east_response)
  );

  // lanes, one reset register each
  logic [LANES-1:0] lane_reset;
  lane_request_t    lane_request_in   [LANES];
  lane_request_t    lane_request_out  [LANES];
  lane_response_t   lane_response_in  [LANES];
  lane_response_t   lane_response_out [LANES];

  always_ff @(posedge clk_main) begin
    lane_reset <= {LANES{main_reset}};
  end

  assign west_response = lane_response_out[WEST_LANES-1];
  assign east_response = lane_response_out[WEST_LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    if (n < WEST_LANES) begin : g_west
      assign lane_request_in[n]  = (n == WEST_LANES - 1) ? west_request : lane_request_out[(n + 1) % LANES];
      assign lane_response_in[n] = (n == 0) ? '0 : lane_response_out[(n + LANES - 1) % LANES];
    end else begin : g_east
      assign lane_request_in[n]  = (n == WEST_LANES) ? east_request : lane_request_out[(n + LANES - 1) % LANES];
      assign lane_response_in[n] = (n == LANES - 1) ? '0 : lane_response_out[(n + 1) % LANES];
    end

    kazbek_lane #(
      .LANE (n),
      .END  ((n == 0) || (n == LANES - 1))
    ) u_lane (
      .clk                 (clk_main),
      .rst                 (lane_reset[n]),
      .test_mode           (test_mode),
      .phy_main_data       (phy_main_data[72*n +: 72]),
      .phy_eye_data        (phy_eye_data[72*n +: 72]),
      .phy_lane_ready      (phy_lane_ready[n]),
      .phy_eye_phase       (phy_eye_phase[6*n +: 6]),
      .phy_eye_threshold   (phy_eye_threshold[7*n +: 7]),
      .request_in          (lane_request_in[n]),
      .request_out         (lane_request_out[n]),
      .response_in         (lane_response_in[n]),
      .response_out        (lane_response_out[n]),
      .status_locked       (lane_locked[n]),
      .status_enabled      (lane_enabled[n]),
      .status_sweep_active (lane_sweep_active[n]),
      .status_sweep_done   (lane_sweep_done[n])
    );
  end

endmodule
