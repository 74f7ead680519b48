# Read views, design and constraints for one stage
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# libraries: the slow corner, and the fast one where the stage asks for hold views
if {![info exists stage_corners]} {
  set stage_corners [list $lib_corner]
}
proc read_views {corner args} {
  global platform_dir vt_flavours macro_masters
  set vt_names {L LVT R RVT SL SLVT}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$args [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$args $platform_dir/lib/NLDM/$macro.lib
  }
}
if {[llength $stage_corners] == 1} {
  read_views $lib_corner
} else {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    read_views $corner -corner $corner
  }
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
# Behind the tree, port delays count from the registers' mean clock arrival.
read_sdc $sdc_file
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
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

# Hold repair also covers the shift paths: scan_en is left free in the flow, with its own
# net untimed, because both modes hold it constant.
proc hold_constraints {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  set_false_path -from [get_ports $scan_enable_port]
}

proc write_stage {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}
