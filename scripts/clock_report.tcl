# Clock insertion, skew and port-register spread of a layout (CLOCK_DEF) in one mode (SDC_FILE), at SS, TT and FF
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set corners {SS TT FF}
set routed_layout 0

# views
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
define_corners {*}$corners
set vt_names {L LVT R RVT SL SLVT}
foreach corner $corners {
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_def $::env(CLOCK_DEF)

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# wires: extracted when routed, else estimated as the tree stage does
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed_layout 1
    break
  }
}
if {$routed_layout} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $::env(CLOCK_DEF)]_clocks.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Register clock pins of each clock; SRAMs and clock gates are no sinks
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# {corner time}: midway between the early and late arrival of the clock's rising edge at a pin
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend times $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

# Registers on port paths: the ends of paths from inputs and the starts of paths to outputs, found
# through the logic between. scan_en and test_mode are held in both modes and count for none.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Clock gates and macros end a search without a register.
proc passes {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

set block [ord::get_db_block]
set port_registers [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list $scan_enable_port test_mode clk_main clk_fabric]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}
set seen [dict create]
while {[llength $forward] > 0} {
  set forward [lassign $forward net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $seen [$inst getName]] && [passes $inst]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
set seen [dict create]
while {[llength $backward] > 0} {
  set backward [lassign $backward net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $seen [$inst getName]] && [passes $inst]} {
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
}

# measure
sta::worst_slack -max
set farthest_registers {}
set mode [file rootname [file tail $sdc_file]]
puts [format "%-6s %-10s %-6s %8s %8s %8s %8s %8s %6s %8s %8s" \
        mode clock corner mean min max skew port_max regs port_regs spread_limit]
foreach clock {clk_main clk_fabric} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  set pins [register_pins $clock]
  set found {}
  foreach pin $pins {
    dict set found $pin [arrivals $pin $clock]
  }
  foreach corner $corners {
    set times {}
    set port_times {}
    dict for {pin corner_times} $found {
      if {![dict exists $corner_times $corner]} {
        continue
      }
      set time [dict get $corner_times $corner]
      lappend times $time
      if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend port_times $time $pin
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread 0.0
    set farthest ""
    foreach {time pin} $port_times {
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set farthest [format "%s %+.1f" [get_full_name $pin] [expr {$time - $mean}]]
      }
    }
    lappend farthest_registers "$clock $corner: $farthest"
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %-10s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8d %8.1f" \
            $mode $clock $corner $mean $low $high [expr {$high - $low}] $spread \
            [llength $times] [expr {[llength $port_times] / 2}] $limit]
  }
}
puts "farthest port registers from the mean:"
puts [join $farthest_registers \n]
