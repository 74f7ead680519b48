# The final checks of the layout flow on the routed design, with the fault that FINAL_CHECK_FAULT names
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set clock_tree_built 1
set stage_corners $timing_corners
source $flow_dir/setup.tcl
read_spef $::env(FINAL_CHECK_SPEF)
hold_constraints
source $flow_dir/final_checks.tcl
