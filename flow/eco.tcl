# Late change on the routed layout: the changed logic placed among locked cells, then routed and filled
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
set stage_corners $timing_corners
source $flow_dir/setup.tcl
hold_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells of the base and how they were placed; fill goes and comes back at the end
remove_fillers
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# netlist change
set eco_netlist $::env(ECO_NETLIST)
global_route -start_incremental
source $hook_dir/eco.tcl

set new_cells {}
set new_names [dict create]
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}
set removed_file [open $::env(FLOW_OUT).removed.txt w]
foreach name [dict keys $base_status] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    utl::report "removed $name"
    puts $removed_file $name
  }
}
close $removed_file
utl::report "cells added [llength $new_cells], removed $removed"

# New cells find room among the base cells, which are locked so that none of them moves.
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  utl::report [format "%-50s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# wires of the changed nets
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt
estimate_parasitics -global_routing
foreach corner $stage_corners {
  utl::report "corner $corner, global routes"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -verbose 1
foreach step $eco_steps {
  source $step
}

# fill and checks
filler_placement $fill_masters
global_connect
check_placement
drt::check_drc -output_file $::env(FLOW_OUT).check.rpt
utl::report "antenna violations: [check_antennas -report_file $::env(FLOW_OUT).antenna.rpt]"
report_design_area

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
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/final_checks.tcl
