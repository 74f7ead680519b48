# Clock insertion, skew and port-register spread of a layout (CLOCK_DEF) in one mode (SDC_FILE), at SS, TT and FF,
# held to the limits that make passes on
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

# The timer passes no rising edge through a clock gate whose test enable is held at 1, as in shift, and the
# registers behind it would have no clock. Such a gate is transparent on the same clock arc, so test_mode,
# which drives only the gates' test enables in the clock network, is left free here.
if {[file rootname [file tail $sdc_file]] eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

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

# Each port belongs to its lane (PHY ports) or to the rest. The registers on its paths are marked with it.
proc port_group {name} {
  if {[regexp {^phy_(main_data|eye_data|eye_phase|eye_threshold|lane_ready)\[([0-9]+)\]$} $name -> bus bit]} {
    return "lane [expr {$bit / [dict get {main_data 72 eye_data 72 eye_phase 6 eye_threshold 7 lane_ready 1} $bus]}]"
  }
  return other
}

set block [ord::get_db_block]
set port_registers [dict create]
set group_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list $scan_enable_port test_mode clk_main clk_fabric]} {
    continue
  }
  dict lappend group_nets [port_group [$bterm getName]] [list $net [$bterm getIoType]]
}

dict for {group nets} $group_nets {
  set forward {}
  set backward {}
  foreach item $nets {
    lassign $item net direction
    if {$direction eq "INPUT"} {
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
        dict set port_registers [$inst getName] $group 1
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
        dict set port_registers [$inst getName] $group 1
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
}

# limits
foreach {name variable} {CLOCK_SKEW_LIMIT skew_limit CLOCK_INSERTION_LIMIT insertion_limit CLOCK_LANE_LIMIT lane_limit
                          CLOCK_MACRO_SLEW_LIMIT macro_slew_limit} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  set $variable $::env($name)
}
set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# every register's arrivals, with the tree cell that drives its clock pin and its place, for scripts/clock_leaves.py
proc write_arrivals {path clock found} {
  set file [open $path [expr {$clock eq "clk_main" ? "w" : "a"}]]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  dict for {pin times} $found {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %s %.3f %.3f %s" $clock [$inst getName] $leaf [expr {$x / $dbu}] [expr {$y / $dbu}] \
                  [join [lmap corner {SS TT FF} {
                    expr {[dict exists $times $corner] ? [format "%.2f" [dict get $times $corner]] : "nan"}}]]]
  }
  close $file
}

# measure
sta::worst_slack -max
set farthest_registers {}
set lane_lines {}
set results {}
set mode [file rootname [file tail $sdc_file]]
puts [format "%-6s %-10s %-6s %8s %8s %8s %8s %8s %8s %6s %8s" \
        mode clock corner mean min max skew port_max lanes regs port_regs]
foreach clock {clk_main clk_fabric} {
  set period [get_property [get_clocks $clock] period]
  set spread_limit [expr {min(0.05 * $period, 30.0)}]
  set pins [register_pins $clock]
  set found {}
  foreach pin $pins {
    dict set found $pin [arrivals $pin $clock]
  }
  if {[info exists ::env(CLOCK_ARRIVALS)]} {
    write_arrivals $::env(CLOCK_ARRIVALS) $clock $found
  }
  foreach corner $corners {
    set times {}
    set port_times {}
    set lane_times [dict create]
    dict for {pin corner_times} $found {
      if {![dict exists $corner_times $corner]} {
        continue
      }
      set time [dict get $corner_times $corner]
      lappend times $time
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $port_registers $name]} {
        lappend port_times $time $pin
        foreach group [dict keys [dict get $port_registers $name]] {
          if {[string match "lane *" $group]} {
            dict lappend lane_times $group $time
          }
        }
      }
    }
    if {[llength $times] == 0} {
      check "$mode $clock $corner" 0 "no register clock pin has an arrival"
      continue
    }
    set average [mean $times]
    set spread 0.0
    set farthest ""
    foreach {time pin} $port_times {
      if {abs($time - $average) > $spread} {
        set spread [expr {abs($time - $average)}]
        set farthest [format "%s %+.1f" [get_full_name $pin] [expr {$time - $average}]]
      }
    }
    lappend farthest_registers "$clock $corner: $farthest"
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set lane_means [dict values [dict map {lane values} $lane_times {mean $values}]]
    set lane_spread [expr {[llength $lane_means] > 0
                           ? [tcl::mathfunc::max {*}$lane_means] - [tcl::mathfunc::min {*}$lane_means] : 0.0}]
    puts [format "%-6s %-10s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8d" \
            $mode $clock $corner $average $low $high $skew $spread $lane_spread \
            [llength $times] [expr {[llength $port_times] / 2}]]
    lappend results [list $clock $corner $high $skew $spread $spread_limit $lane_spread [dict size $lane_times] \
                       [llength $port_times]]
    if {[dict size $lane_times] > 0} {
      lappend lane_lines [format "%-10s %-6s %s" $clock $corner \
        [join [lmap lane [lsort -dictionary [dict keys $lane_times]] {format "%.1f" [mean [dict get $lane_times $lane]]}]]]
    }
  }
}
puts "mean PHY register arrival of lanes 0 to [expr {$lanes - 1}]:"
puts [join $lane_lines \n]
puts "farthest port registers from the mean:"
puts [join $farthest_registers \n]

# SRAM clock pins: the worst rising or falling slew at each corner, held to the typical corner's limit
set macro_slews [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/$macro_clock_pin"]
  foreach corner $corners {
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set line [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $line -> rise_min rise_max fall_min fall_max]} {
      check "$mode SRAM clock slew $corner" 0 "unparsed slew of [get_full_name $pin]: $line"
      continue
    }
    dict lappend macro_slews $corner [list [expr {max($rise_max, $fall_max)}] [get_full_name $pin]]
  }
}
puts "SRAM clock pin slew (ps):"
foreach corner $corners {
  if {![dict exists $macro_slews $corner]} {
    continue
  }
  foreach item [lsort -real -decreasing -index 0 [dict get $macro_slews $corner]] {
    puts [format "%-6s %-3s %6.1f %s" $mode $corner {*}$item]
  }
}

# targets
foreach corner $corners {
  set slews [expr {[dict exists $macro_slews $corner] ? [dict get $macro_slews $corner] : {}}]
  if {[llength $slews] == 0} {
    check "$mode SRAM clock slew $corner" 0 "no SRAM clock pin has a slew"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
  if {$corner eq "TT"} {
    check "$mode SRAM clock slew $corner" [expr {[lindex $worst 0] <= $macro_slew_limit}] \
      [format "%d pins, worst %.1f ps at %s, at most %.1f" [llength $slews] {*}$worst $macro_slew_limit]
  } else {
    puts [format "INFO %s SRAM clock slew %s: %d pins, worst %.1f ps at %s" $mode $corner [llength $slews] {*}$worst]
  }
}
foreach result $results {
  lassign $result clock corner high skew spread spread_limit lane_spread lane_count port_count
  set label "$mode $clock $corner"
  check "$label insertion" [expr {$high <= $insertion_limit}] [format "%.1f ps, at most %.1f" $high $insertion_limit]
  check "$label skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.1f" $skew $skew_limit]
  check "$label port registers" [expr {$port_count > 0 && $spread <= $spread_limit}] \
    [format "%d registers within %.1f ps of the mean, at most %.1f" [expr {$port_count / 2}] $spread $spread_limit]
  if {$clock eq "clk_main"} {
    check "$label lanes" [expr {$lane_count == $lanes && $lane_spread <= $lane_limit}] \
      [format "%d lanes, PHY register means within %.1f ps, at most %.1f" $lane_count $lane_spread $lane_limit]
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
