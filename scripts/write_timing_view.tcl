# Liberty view of the routed block (VIEW_LAYOUT, VIEW_SPEF) at one corner (VIEW_CORNER), and its abstract LEF (VIEW_LEF)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set corner $::env(VIEW_CORNER)
set_thread_count $thread_count

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set vt_names {L LVT R RVT SL SLVT}
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)

# constraints behind the tree
# VIEW_SDC comes without set_driving_cell, which write_timing_model can count into every arc.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free, with its own net untimed, so that the view also holds the scan inputs' checks.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name kazbek_ed_$corner -cell_name kazbek_ed $::env(VIEW_LIBERTY)

# abstract, once for all corners
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
