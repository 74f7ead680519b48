// Block and PHY black box side by side, joined by port name
module phy_top (
  input clk_main,
  input clk_fabric,
  input rst_main_n,
  input rst_fabric_n,
  input test_mode,
  input scan_en,
  input [18:0] scan_in,
  output [18:0] scan_out,
  input [63:0] s_axis_tdata,
  input s_axis_tvalid,
  input s_axis_tlast,
  output s_axis_tready,
  output [63:0] m_axis_tdata,
  output m_axis_tvalid,
  output m_axis_tlast,
  input m_axis_tready
);

  wire [575:0] phy_main_data;
  wire [575:0] phy_eye_data;
  wire [7:0] phy_lane_ready;
  wire [47:0] phy_eye_phase;
  wire [55:0] phy_eye_threshold;

  kazbek_ed_phy u_phy (
    .phy_main_data(phy_main_data),
    .phy_eye_data(phy_eye_data),
    .phy_lane_ready(phy_lane_ready),
    .phy_eye_phase(phy_eye_phase),
    .phy_eye_threshold(phy_eye_threshold)
  );

  kazbek_ed u_block (
    .clk_main(clk_main),
    .clk_fabric(clk_fabric),
    .rst_main_n(rst_main_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_main_data(phy_main_data),
    .phy_eye_data(phy_eye_data),
    .phy_lane_ready(phy_lane_ready),
    .phy_eye_phase(phy_eye_phase),
    .phy_eye_threshold(phy_eye_threshold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
