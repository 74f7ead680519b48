# Lane clock delay of the 112 Gb/s grade, run after the lane trim
#
# The trim slows an early lane only by making the buffers behind its front gate smaller, and stops where the
# next step would break the clock slew aim; in the grade's tree it left three lanes about 16 ps ahead of the
# latest at SS. Each lane may get a buffer between the tree and its front gate, one of lane_delay_buffers or
# none, chosen so that the lanes' mean arrivals lie closest together at the slow and the fast corner at once:
# lane by lane, each choice is tried with the others held and the one with the least sum of squared distances
# from each corner's mean lane kept, and the round repeated. (The spread itself, the larger of the two
# corners', moves only when every early lane moves, so one lane at a time never lowered it.) A buffer's delay grows from FF to SS more than the wires' do, so a choice made
# at SS alone left the lanes 6.5 ps apart at SS and 11.8 ps at FF, and one made for each early lane against the
# others' mean 6.8 and 11.2 ps (routed).

# mean late arrival of a lane's PHY input registers at one corner, as report_arrival gives it
proc lane_arrival_at {lane corner} {
  set total 0.0
  set count 0
  foreach pin [get_pins "g_lane\\\[$lane\\\].u_lane.u_front.u_input_stage.pin_*/CLK"] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk_main \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 91 "no clk_main arrival at [get_full_name $pin] at $corner"
    }
    set total [expr {$total + $late}]
    incr count
  }
  return [expr {$total / $count}]
}

proc lane_scatter {arrivals} {
  set total 0.0
  foreach corner [dict keys $arrivals] {
    set values [dict values [dict get $arrivals $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set total [expr {$total + ($value - $mean) ** 2}]
    }
  }
  return $total
}

proc lane_spread {arrivals} {
  set worst 0.0
  foreach corner [dict keys $arrivals] {
    set values [dict values [dict get $arrivals $corner]]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_arrivals [dict create]
foreach corner $timing_corners {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set delay_arrivals $corner $lane [lane_arrival_at $lane $corner]
  }
}
utl::report [format "lane delay: lanes within %.1f ps at %s before" [lane_spread $delay_arrivals] [join $timing_corners " and "]]

# the lane's delay buffer: none (""), or a cell of lane_delay_buffers
set delay_cells [dict create]
proc set_lane_delay {lane cell} {
  global delay_cells dbu
  set block [ord::get_db_block]
  set gate [$block findInst "g_lane\[$lane\].u_lane.u_front.u_front_gate.g_x1.u_icg"]
  set clock_pin [$gate findITerm CLK]
  set current [expr {[dict exists $delay_cells $lane] ? [dict get $delay_cells $lane] : ""}]
  if {$cell eq $current} {
    return
  }
  if {$current eq ""} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $cell \
      -load_pins [get_pins "g_lane\\\[$lane\\\].u_lane.u_front.u_front_gate.g_x1.u_icg/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_lane_delay_$lane -net_name clknet_lane_delay_$lane
  } else {
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    if {$cell eq ""} {
      set buffer_net [$clock_pin getNet]
      set tree_net [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $tree_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  dict set delay_cells $lane $cell
  estimate_parasitics -placement
}

set options [list "" {*}$lane_delay_buffers]
set best_scatter [lane_scatter $delay_arrivals]
for {set round 1} {$round <= 2} {incr round} {
  set changed 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set kept [expr {[dict exists $delay_cells $lane] ? [dict get $delay_cells $lane] : ""}]
    set kept_arrivals $delay_arrivals
    foreach cell $options {
      set_lane_delay $lane $cell
      set trial $delay_arrivals
      foreach corner $timing_corners {
        dict set trial $corner $lane [lane_arrival_at $lane $corner]
      }
      set scatter [lane_scatter $trial]
      if {$scatter < $best_scatter - 0.1} {
        set best_scatter $scatter
        set kept $cell
        set kept_arrivals $trial
      }
    }
    set_lane_delay $lane $kept
    if {$kept_arrivals ne $delay_arrivals} {
      incr changed
    }
    set delay_arrivals $kept_arrivals
  }
  utl::report [format "lane delay round %d: lanes within %.1f ps, %d lanes changed" $round [lane_spread $delay_arrivals] $changed]
  if {$changed == 0} {
    break
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set cell [expr {[dict exists $delay_cells $lane] ? [dict get $delay_cells $lane] : ""}]
  utl::report [format "lane %d: %s, %s ps" $lane [expr {$cell eq "" ? "no delay buffer" : "$cell ahead of the front gate"}] \
                 [join [lmap corner $timing_corners {format "%s %.1f" $corner [dict get $delay_arrivals $corner $lane]}] ", "]]
}
utl::report [format "lane delay: lanes within %.1f ps at %s after" [lane_spread $delay_arrivals] [join $timing_corners " and "]]
