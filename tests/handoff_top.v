// Small top around the block's abstract, with PHY and fabric registers on a few of its ports
module handoff_top (clk_main, clk_fabric, rst_main_n, rst_fabric_n);
  input clk_main;
  input clk_fabric;
  input rst_main_n;
  input rst_fabric_n;

  wire [575:0] main_data;
  wire [575:0] eye_data;
  wire [7:0] lane_ready;
  wire [47:0] eye_phase;
  wire [55:0] eye_threshold;
  wire [63:0] in_data;
  wire [63:0] out_data;
  wire [18:0] scan_in;
  wire [18:0] scan_out;
  wire in_valid;
  wire in_last;
  wire in_ready;
  wire out_valid;
  wire out_last;
  wire out_ready;
  wire phase_seen;
  wire ready_seen;
  wire zero;

  // PHY of lane 0
  DFFHQNx1_ASAP7_75t_R phy_phase (.CLK(clk_main), .D(eye_phase[0]), .QN(phase_seen));
  DFFHQNx1_ASAP7_75t_R phy_data (.CLK(clk_main), .D(phase_seen), .QN(main_data[0]));
  DFFHQNx1_ASAP7_75t_R phy_ready (.CLK(clk_main), .D(phase_seen), .QN(lane_ready[0]));

  // fabric
  DFFHQNx1_ASAP7_75t_R fabric_ready (.CLK(clk_fabric), .D(in_ready), .QN(ready_seen));
  DFFHQNx1_ASAP7_75t_R fabric_valid (.CLK(clk_fabric), .D(ready_seen), .QN(in_valid));
  DFFHQNx1_ASAP7_75t_R fabric_sink (.CLK(clk_fabric), .D(out_valid), .QN(out_ready));

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  kazbek_ed u_block (
    .clk_main(clk_main),
    .clk_fabric(clk_fabric),
    .rst_main_n(rst_main_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(zero),
    .scan_en(zero),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_main_data(main_data),
    .phy_eye_data(eye_data),
    .phy_lane_ready(lane_ready),
    .phy_eye_phase(eye_phase),
    .phy_eye_threshold(eye_threshold),
    .s_axis_tdata(in_data),
    .s_axis_tvalid(in_valid),
    .s_axis_tlast(in_last),
    .s_axis_tready(in_ready),
    .m_axis_tdata(out_data),
    .m_axis_tvalid(out_valid),
    .m_axis_tlast(out_last),
    .m_axis_tready(out_ready)
  );
endmodule
