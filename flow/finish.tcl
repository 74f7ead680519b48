# Fill, supply pins, final checks and the final database, DEF and netlist
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
set stage_corners $timing_corners
source $flow_dir/setup.tcl

# fill every gap in the rows, taps stay
filler_placement $fill_masters
global_connect
check_placement

# checks on the routed layout
drt::check_drc -output_file $::env(FLOW_OUT).drc.rpt
utl::report "antenna violations: [check_antennas -report_file $::env(FLOW_OUT).antenna.rpt]"
report_design_area

# The router's patches are dropped by extraction, so the layout is written first.
write_stage
write_verilog $::env(FLOW_OUT).v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
hold_constraints
foreach corner $stage_corners {
  utl::report "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 2 -format full_clock_expanded
report_clock_skew -scenes $lib_corner
report_clock_skew -scenes $hold_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/final_checks.tcl
