# Kazbek-ED constraints in ps and fF, read through func.sdc or shift.sdc

# clk_main
create_clock -name clk_main -period $main_period [get_ports clk_main]
set_clock_uncertainty -setup 20.0 [get_clocks clk_main]
set_clock_uncertainty -hold 8.0 [get_clocks clk_main]

# clk_fabric
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 38.0 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8.0 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays take twice the margin.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# test controls
# Both test inputs are static: held at 0 in functional use and at 1 while the scan chains shift.
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port groups
set lanes [llength [get_ports phy_lane_ready*]]
set fabric_chain [expr {2 * $lanes + 2}]
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend main_scan_inputs "scan_in\[$chain\]"
  lappend main_scan_outputs "scan_out\[$chain\]"
}
set main_other_inputs [get_ports [concat test_mode scan_en $main_scan_inputs]]
set main_other_outputs [get_ports $main_scan_outputs]
set fabric_other_inputs [get_ports "scan_in\[$fabric_chain\]"]
set fabric_other_outputs [get_ports "scan_out\[$fabric_chain\]"]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk_main]
set fabric_outside [at_mean_arrival clk_fabric]

# PHY interface
set phy_inputs [get_ports {phy_main_data* phy_eye_data* phy_lane_ready*}]
set phy_outputs [get_ports {phy_eye_phase* phy_eye_threshold*}]
set_input_delay {*}$main_outside -max $phy_input_budget $phy_inputs
set_input_delay {*}$main_outside -min 0.0 $phy_inputs
set_output_delay {*}$main_outside -max $phy_output_budget $phy_outputs
set_output_delay {*}$main_outside -min 0.0 $phy_outputs

# packet interface
set packet_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set packet_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$fabric_outside -max $packet_budget $packet_inputs
set_input_delay {*}$fabric_outside -min 0.0 $packet_inputs
set_output_delay {*}$fabric_outside -max $packet_budget $packet_outputs
set_output_delay {*}$fabric_outside -min 0.0 $packet_outputs

# test and scan ports
set_input_delay {*}$main_outside -max $main_other_budget $main_other_inputs
set_input_delay {*}$main_outside -min 0.0 $main_other_inputs
set_output_delay {*}$main_outside -max $main_other_budget $main_other_outputs
set_output_delay {*}$main_outside -min 0.0 $main_other_outputs
set_input_delay {*}$fabric_outside -max $fabric_other_budget $fabric_other_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_other_inputs
set_output_delay {*}$fabric_outside -max $fabric_other_budget $fabric_other_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_other_outputs

# asynchronous inputs
# The reset pins have no clock. A zero delay on clk_main only gives their paths a start, and each reaches
# just the first stages of its synchronizers: bound that wire to one main period and drop its hold check.
set reset_inputs [get_ports {rst_main_n rst_fabric_n}]
set_input_delay -clock clk_main -max 0.0 $reset_inputs
set_input_delay -clock clk_main -min 0.0 $reset_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clock domain crossings
# Data enter the other clock only at the first stage of a synchronizer (Gray pointers, reset and link
# levels) or at the output register of an asynchronous FIFO, whose entry is written well before its
# synchronized pointer allows the read. Bound each such path to one main period and drop its hold check.
set into_main [get_cells {
  u_reset_control.u_fabric_state_main.stage[0]*
  u_inbound_fifo.u_write_to_read.stage[0]*
  u_outbound_fifo.u_read_to_write.stage[0]*
  u_inbound_fifo.read_data[*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to $into_main
set_false_path -hold -from [get_clocks clk_fabric] -to $into_main

# The same bound on the way into clk_fabric
set into_fabric [get_cells {
  u_reset_control.u_main_link_fabric.stage[0]*
  u_inbound_fifo.u_read_to_write.stage[0]*
  u_outbound_fifo.u_write_to_read.stage[0]*
  u_outbound_fifo.read_data[*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_main] -to $into_fabric
set_false_path -hold -from [get_clocks clk_main] -to $into_fabric
