# Global placement, scan stitching, repair and detailed placement with a timing estimate
source [file join [file dirname [info script]] setup.tcl]

if {[file exists $hook_dir/place.tcl]} {
  source $hook_dir/place.tcl
}

# first pass places the flops for the chains
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# timing-driven pass from there
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
source $flow_dir/scan_enable_tree.tcl

# repair
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0
}

# legal rows
detailed_placement
optimize_mirroring
check_placement

# timing estimate
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -format slack_only
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage
