# Leaf trim of clk_main in the 112 Gb/s grade, after the lane delay
#
# The balance evens subtrees with whole buffers of 15 to 28 ps at SS, so a subtree less than a buffer ahead of
# its aim stays ahead: in the grade's first routed tree the earliest 5% of leaf buffers came 16 to 25 ps before
# the median leaf, and the registers' skew was 40.6 ps at SS against the plan's 30. A leaf buffer whose
# registers arrive more than leaf_trim_margin (ps) before the median leaf at the slow corner is made one
# size smaller, a few ps a step, while it stays ahead of the median and its registers' clock slew stays
# within the tree's aim; all such leaves step together, and a step that breaks either is taken back. The lanes'
# PHY registers (behind the lanes' front gates) are left to the lane trim, and clk_fabric to its own tree.

# the clock port at the root of a tree cell, through the buffers and gates above it
proc clock_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    if {[clock_root $inst] ne "clk_main"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets [$output getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] > 0 && ![string match *u_input_stage* [get_full_name [lindex $pins 0]]]} {
      lappend leaves [list $inst $pins]
    }
  }
  return $leaves
}

proc leaf_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

set leaves [leaf_buffers]
set means [lmap leaf $leaves {leaf_mean [lindex $leaf 1]}]
set sorted [lsort -real $means]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
utl::report [format "leaf trim: %d leaf buffers, means %.1f to %.1f ps, median %.1f" [llength $leaves] \
               [lindex $sorted 0] [lindex $sorted end] $median]
set ladder [list $clock_root_buffer {*}[lreverse $clock_buffers]]
set stepped 0
for {set round 1} {$round <= $leaf_trim_rounds} {incr round} {
  set steps {}
  foreach leaf $leaves mean $means {
    lassign $leaf inst pins
    if {$median - $mean <= $leaf_trim_margin} {
      continue
    }
    set old [[$inst getMaster] getName]
    set rung [lsearch -exact $ladder $old]
    if {$rung < 0 || $rung + 1 >= [llength $ladder]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$rung + 1}]]]
    lappend steps [list $inst $pins $old]
  }
  if {[llength $steps] == 0} {
    break
  }
  estimate_parasitics -placement
  set kept 0
  set undone 0
  foreach step $steps {
    lassign $step inst pins old
    if {[leaf_mean $pins] > $median || [leaf_slew $pins] > $clock_max_slew} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr undone
    } else {
      incr kept
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
  }
  incr stepped $kept
  set means [lmap leaf $leaves {leaf_mean [lindex $leaf 1]}]
  utl::report "leaf trim round $round: $kept leaf buffers one size smaller, $undone taken back"
  if {$kept == 0} {
    break
  }
}
set sorted [lsort -real $means]
utl::report [format "leaf trim: %d steps, means %.1f to %.1f ps" $stepped [lindex $sorted 0] [lindex $sorted end]]
