# Read views, design and constraints for one stage
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# libraries
set vt_names {L LVT R RVT SL SLVT}
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_*.lib*] 0]
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# design
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $tech_lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(FLOW_IN)
  link_design kazbek_ed
}

# constraints and wire values
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

if {[file exists $hook_dir/setup.tcl]} {
  source $hook_dir/setup.tcl
}

proc write_stage {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}
