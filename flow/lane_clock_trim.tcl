# Lane clock trim, after the trees are built and their wires estimated
#
# The PHY input registers of each lane sit behind that lane's front clock gate, and the tree builder balances
# the eight gated branches only to within about 10 ps of each other. The buffers right behind an early lane's
# gate are therefore made smaller, one step at a time, until the lane's mean arrival comes within the
# tolerance of the latest lane, or the next step would overshoot it or break the clock slew aim.

proc lane_arrival {lane} {
  set total 0.0
  set pins [get_pins "g_lane\\\[$lane\\\].u_lane.u_front.u_input_stage.pin_*/CLK"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc gate_loads {lane} {
  set block [ord::get_db_block]
  set gate [$block findInst "g_lane\[$lane\].u_lane.u_front.u_front_gate.g_x1.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 60 "lane $lane has no front clock gate"
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc worst_load_slew {insts} {
  set worst 0.0
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
  }
  return $worst
}

set trim_ladder [list $clock_root_buffer {*}[lreverse $clock_buffers]]
set arrivals [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set arrivals $lane [lane_arrival $lane]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
utl::report [format "lane clock arrivals before the trim: %s" \
               [join [lmap lane [dict keys $arrivals] {format "%.1f" [dict get $arrivals $lane]}]]]

dict for {lane arrival} $arrivals {
  set loads [gate_loads $lane]
  while {$latest - $arrival > $lane_trim_tolerance} {
    set step {}
    foreach inst $loads {
      set rung [lsearch -exact $trim_ladder [[$inst getMaster] getName]]
      if {$rung < 0 || $rung + 1 >= [llength $trim_ladder]} {
        set step {}
        break
      }
      lappend step $inst [[$inst getMaster] getName] [lindex $trim_ladder [expr {$rung + 1}]]
    }
    if {[llength $step] == 0} {
      break
    }
    foreach {inst old new} $step {
      $inst swapMaster [[ord::get_db] findMaster $new]
    }
    estimate_parasitics -placement
    set trimmed [lane_arrival $lane]
    if {$trimmed > $latest + $lane_trim_tolerance || [worst_load_slew $loads] > $clock_max_slew} {
      foreach {inst old new} $step {
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
      estimate_parasitics -placement
      break
    }
    set arrival $trimmed
  }
  dict set arrivals $lane $arrival
}
utl::report [format "lane clock arrivals after the trim: %s" \
               [join [lmap lane [dict keys $arrivals] {format "%.1f" [lane_arrival $lane]}]]]
