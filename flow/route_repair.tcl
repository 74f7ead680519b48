# Mend the markers that detailed routing left, on the routed database
source [file join [file dirname [info script]] settings.tcl]
set clock_tree_built 1
set stage_corners $timing_corners
source $flow_dir/setup.tcl
hold_constraints

proc count_markers {report} {
  set markers {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = (\([^)]*\) - \([^)]*\) on Layer \S+)} $line -> marker] && $marker ni $markers} {
      lappend markers $marker
    }
  }
  close $file
  return [llength $markers]
}

set markers [count_markers [file rootname $::env(FLOW_IN)].drc.rpt]
utl::report "markers left by detailed routing: $markers"

# The router's own mender reroutes the few nets at each marker in place; it comes from a hook, since
# plain OpenROAD has no such command.
if {$markers > 0 && [file exists $hook_dir/route_repair.tcl]} {
  source $hook_dir/route_repair.tcl
}

drt::check_drc -output_file $::env(FLOW_OUT).drc.rpt
set markers [count_markers $::env(FLOW_OUT).drc.rpt]
utl::report "markers after repair: $markers"
utl::report "antenna violations on the routed wires: [check_antennas -report_file $::env(FLOW_OUT).antenna.rpt]"
write_stage
