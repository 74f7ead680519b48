# Lane clock trim, after the trees are built and their wires estimated
#
# The PHY input registers of each lane sit behind that lane's front clock gate, and the tree builder balances
# the eight gated branches only to within 10 to 30 ps of each other. The buffers right behind an early lane's
# gate are therefore made smaller, one step at a time, until the lane's mean arrival comes within the
# tolerance of the latest lane, or every next step would overshoot it or break the clock slew aim.
# A step of one buffer alone slows only its branch: on the 112 Gb/s grade's tree of the lock-check repair
# two such steps left the branches behind lane 5's gate 25 ps apart (by the tree stage's estimate), and that
# lane's late leaves set the grade's skew. A step is therefore kept only while the mean arrivals of the
# branches behind the gate stay within lane_branch_spread (ps) of each other, or no further apart than
# before the trim.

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

# spread of the mean register arrivals of the branches behind a gate (the cells it drives), by the balance's
# map of registers below each tree cell
proc branch_spread {insts} {
  global below
  set means {}
  foreach inst $insts {
    if {[dict exists $below $inst]} {
      lappend means [mean_arrival [dict get $below $inst]]
    }
  }
  if {[llength $means] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

set trim_ladder [list $clock_root_buffer {*}[lreverse $clock_buffers]]
set arrivals [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set arrivals $lane [lane_arrival $lane]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
utl::report [format "lane clock arrivals before the trim: %s" \
               [join [lmap lane [dict keys $arrivals] {format "%.1f" [dict get $arrivals $lane]}]]]

# A lane that the builder left a tree stage or more behind the earliest one can only be brought back by
# feeding its gate from the tree net one level up, which makes it about one stage earlier. The steps below
# then slow it down again as far as it needs.
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
dict for {lane arrival} $arrivals {
  if {$arrival - $earliest <= $lane_lift_margin} {
    continue
  }
  set block [ord::get_db_block]
  set clock_pin [[$block findInst "g_lane\[$lane\].u_lane.u_front.u_front_gate.g_x1.u_icg"] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[[$driver getInst] findITerm A] getNet]
  estimate_parasitics -placement
  set lifted [lane_arrival $lane]
  if {$lifted >= $arrival} {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    continue
  }
  utl::report [format "lane %d: front gate fed one level up, %.1f -> %.1f ps" $lane $arrival $lifted]
  dict set arrivals $lane $lifted
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

# one rung down the ladder for each of the cells given, or nothing if one of them is at the bottom
proc ladder_step {insts} {
  global trim_ladder
  set step {}
  foreach inst $insts {
    set rung [lsearch -exact $trim_ladder [[$inst getMaster] getName]]
    if {$rung < 0 || $rung + 1 >= [llength $trim_ladder]} {
      return {}
    }
    lappend step $inst [[$inst getMaster] getName] [lindex $trim_ladder [expr {$rung + 1}]]
  }
  return $step
}

# All the buffers behind the gate are stepped together while that fits, then one at a time for the rest.
dict for {lane arrival} $arrivals {
  set loads [gate_loads $lane]
  set branch_limit [expr {max($lane_branch_spread, [branch_spread $loads])}]
  while {$latest - $arrival > $lane_trim_tolerance} {
    set kept 0
    foreach step [list [ladder_step $loads] {*}[lmap inst $loads {ladder_step [list $inst]}]] {
      if {[llength $step] == 0} {
        continue
      }
      foreach {inst old new} $step {
        $inst swapMaster [[ord::get_db] findMaster $new]
      }
      estimate_parasitics -placement
      set trimmed [lane_arrival $lane]
      if {$trimmed <= $latest + $lane_trim_tolerance && [worst_load_slew $loads] <= $clock_max_slew
          && [branch_spread $loads] <= $branch_limit} {
        set arrival $trimmed
        set kept 1
        break
      }
      foreach {inst old new} $step {
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
      estimate_parasitics -placement
    }
    if {!$kept} {
      break
    }
  }
  dict set arrivals $lane $arrival
}
utl::report [format "lane clock arrivals after the trim: %s" \
               [join [lmap lane [dict keys $arrivals] {format "%.1f" [lane_arrival $lane]}]]]
