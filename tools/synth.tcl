# Synthesis of kazbek_ed at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC LANES THREADS SOURCE..

lassign $argv out_dir sdc lanes threads
set sources [lrange $argv 4 end]
set platform /opt/orfs/flow/platforms/asap7
set_thread_count $threads

# libraries, LVT first for the units, flops and clock buffers
set cells {}
foreach group {SIMPLE INVBUF AO OA} {
  lappend cells [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
lappend cells $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {SIMPLE INVBUF AO OA} {
  lappend cells [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]
}
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
read_liberty {*}$cells
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Every flop must have a scan twin with the same edge and output, because scan flops are swapped in after the
# floorplan: only DFFHQNx1 to x3 (to SDFHx1 to x3) are left. Tiny cells are barred as the platform bars them.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *xp*_ASAP7* *x1p*_ASAP7*}

# Registers keep their names and are neither joined nor dropped, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kazbek_ed -parameter LANES=$lanes {*}$sources
# A grade's mode file may read the shared body in the folder above its own.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc]]] $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/kazbek_ed.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_check_types > $out_dir/limits.txt
