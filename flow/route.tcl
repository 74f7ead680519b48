# Global route with repair at both corners, then antennas and detailed route
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
set stage_corners $timing_corners
source $flow_dir/setup.tcl
hold_constraints

proc report_corners {} {
  global stage_corners
  foreach corner $stage_corners {
    utl::report "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# global route
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
utl::report "global route, before repair"
report_corners

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt

estimate_parasitics -global_routing
utl::report "global route, after repair"
report_design_area
report_corners
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 2 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(FLOW_OUT).global.odb

# Detailed routing takes most of the run, so it starts only from a global route
# without overflow (global_route stops on one) and with timing nearly met.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  utl::error FLW 40 [format "global route leaves %.1f ps setup and %.1f ps hold, under %.1f and %.1f" \
                       $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

# antennas
utl::report "antenna violations on the global routes: [check_antennas]"

# detailed route
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1
utl::report "antenna violations on the routed wires: [check_antennas -report_file $::env(FLOW_OUT).antenna.rpt]"

write_stage
