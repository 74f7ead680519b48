# Routed netlist of the hand-off (HANDOFF_DIR) with its SS parasitics and the constraints of CHECK_MODE
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)

set vt_names {L LVT R RVT SL SLVT}
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $handoff_dir/kazbek_ed.v
link_design kazbek_ed

read_sdc $handoff_dir/kazbek_ed_$::env(CHECK_MODE).sdc
read_spef $handoff_dir/kazbek_ed_SS.spef
report_parasitic_annotation -report_unannotated
report_worst_slack -max
report_worst_slack -min
report_tns
