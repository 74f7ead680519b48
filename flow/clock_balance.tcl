# clk_main tree balance, after the tree is built and the SRAM gates lifted
#
# The builder's east branch point drives 11 tree cells over more than half the core, so the far ones arrive 30
# to 45 ps after the rest, while the small middle branch arrives about 20 ps early. An overloaded branch point
# is split in two by x, each half driven from the centre of its loads. Then, from the root down, a subtree
# (of a tree buffer or a clock gate) that is a step or more ahead of the latest leaf subtree is slowed by
# whichever brings its mean arrival closest to that aim without passing it: its own buffer made a size or
# more smaller, as long as the clock slew at its loads stays within the tree's aim, or one more buffer ahead
# of it. A whole buffer adds 15 to 28 ps at SS; where a subtree near the root was less than that ahead,
# delays went to many small subtrees further down instead, and left the registers more spread than the
# builder had (46.8 ps against 37.9, by the tree stage's estimate, on the netlist of the lock-check repair).
# A smaller buffer adds a few ps a size.
# Before the aim is taken, a subtree that is a step or more behind the median register and is fed through
# buffers of its own (which drive nothing else) has those buffers made a size larger, while each size makes
# it a ps or more earlier and keeps it behind the median: the builder fed the counters' snapshot gates of
# the two end lanes through a BUFx8 each, and they arrived 15 to 24 ps behind the median and set the aim.

proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match clkbuf_* [$inst getName]] && [string match BUF* $master]) || [string match ICG* $master]}]
}

proc load_centre {loads} {
  set count [llength $loads]
  set x [expr {int([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count)}]
  set y [expr {int([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count)}]
  return [list $x $y]
}

# split of overloaded branch points
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < $clock_split_fanout} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  if {$span < $clock_split_span} {
    continue
  }
  set sorted [lsort -integer -index 0 $loads]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_east"]
  set net [odb::dbNet_create $block "[$output getName]_east"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach load $east {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  $twin setLocation {*}[load_centre $east]
  $twin setPlacementStatus PLACED
  $inst setLocation {*}[load_centre $west]
  utl::report [format "%s split: %d branches over %.0f um, %d of them to %s" [$inst getName] [llength $loads] $span \
                 [llength $east] [$twin getName]]
}
detailed_placement
estimate_parasitics -placement

# registers below each tree buffer, and the buffer's depth from the root
proc subtrees {clock} {
  set below [dict create]
  set depth [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        break
      }
      set cell [$driver getInst]
      lappend chain $cell
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    }
    set level 0
    foreach cell [lreverse $chain] {
      dict lappend below $cell $pin
      dict set depth $cell $level
      incr level
    }
  }
  return [list $below $depth]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# buffers' subtrees, and with gates given, clock gates' subtrees too
proc subtree_means {level {gates 0}} {
  global below depth clock_balance_registers
  set means [dict create]
  dict for {cell pins} $below {
    set master [[$cell getMaster] getName]
    if {[dict get $depth $cell] == $level && [llength $pins] >= $clock_balance_registers
        && ([string match BUF* $master] || ($gates && [string match ICG* $master]))} {
      dict set means $cell [mean_arrival $pins]
    }
  }
  return $means
}

# one more buffer ahead of a tree cell's clock input, and its removal
proc clock_input {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
}

proc add_delay {cell buffer name} {
  set block [ord::get_db_block]
  set input [clock_input $cell]
  set net [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set inner [odb::dbNet_create $block clknet_$name]
  $inner setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $inner
  $input connect $inner
  $delay setLocation {*}[$cell getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

proc drop_delay {cell delay} {
  set input [clock_input $cell]
  set net [[$delay findITerm A] getNet]
  set inner [$input getNet]
  $input disconnect
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $inner
  $input connect $net
}

# a cell's worst clock slew at the pins that it drives
proc load_slew {cell} {
  set worst 0.0
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

# late subtrees made earlier, from the root down, through the buffers that feed them alone
proc feeding_buffers {cell} {
  set buffers {}
  while {1} {
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set cell [$driver getInst]
    lappend buffers $cell
  }
  return $buffers
}

lassign [subtrees clk_main] below depth
set registers {}
dict for {cell pins} $below {
  if {[dict get $depth $cell] == 0} {
    lappend registers {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
  }
}
set median [lindex [lsort -real $registers] [expr {[llength $registers] / 2}]]
set sped 0
set seen [dict create]
foreach level [lsort -integer -unique [dict values $depth]] {
  dict for {cell pins} $below {
    if {[dict get $depth $cell] != $level || [llength $pins] < $clock_balance_registers} {
      continue
    }
    set mean [mean_arrival $pins]
    if {$mean - $median < $clock_balance_step} {
      continue
    }
    foreach buffer [feeding_buffers $cell] {
      if {[dict exists $seen $buffer]} {
        continue
      }
      dict set seen $buffer 1
      while {1} {
        set own [[$buffer getMaster] getName]
        set rung [lsearch -exact $clock_buffers $own]
        if {$rung < 0 || $rung + 1 >= [llength $clock_buffers]} {
          break
        }
        set larger [lindex $clock_buffers [expr {$rung + 1}]]
        $buffer swapMaster [[ord::get_db] findMaster $larger]
        estimate_parasitics -placement
        set moved [mean_arrival $pins]
        if {$moved > $mean - 1.0 || $moved < $median} {
          $buffer swapMaster [[ord::get_db] findMaster $own]
          estimate_parasitics -placement
          break
        }
        utl::report [format "%s, %d registers %.1f ps behind the median: %s made %s, %.1f -> %.1f ps" [$cell getName] \
                       [llength $pins] [expr {$mean - $median}] [$buffer getName] $larger $mean $moved]
        set mean $moved
        incr sped
      }
    }
  }
}
utl::report [format "clk_main balance: median register %.1f ps, %d buffers made larger for late subtrees" $median $sped]

# delays, from the root down
lassign [subtrees clk_main] below depth
set aim [tcl::mathfunc::max {*}[dict values [subtree_means $clock_balance_aim_depth]]]
utl::report [format "clk_main balance: aim %.1f ps, the latest subtree at depth %d" $aim $clock_balance_aim_depth]
set delayed 0
set resized 0
set balance_ladder [list $clock_root_buffer {*}[lreverse $clock_buffers]]
for {set level 1} {$level <= $clock_balance_depth} {incr level} {
  dict for {cell mean} [subtree_means $level 1] {
    set start $mean
    set front $cell
    set added {}
    while {$aim - $mean >= $clock_balance_step && [llength $added] < $clock_balance_stages} {
      set best {}
      foreach buffer $clock_balance_buffers {
        set delay [add_delay $front $buffer clkbuf_balance_$delayed]
        estimate_parasitics -placement
        set moved [mean_arrival [dict get $below $cell]]
        if {$moved <= $aim + $clock_balance_tolerance && ($best eq "" || $moved > [lindex $best 1])} {
          set best [list $buffer $moved]
        }
        drop_delay $front $delay
      }
      # the subtree's own buffer, smaller, before any buffer is added ahead of it
      set own [[$cell getMaster] getName]
      set rung [lsearch -exact $balance_ladder $own]
      if {[llength $added] == 0 && $rung >= 0} {
        foreach smaller [lrange $balance_ladder [expr {$rung + 1}] end] {
          $cell swapMaster [[ord::get_db] findMaster $smaller]
          estimate_parasitics -placement
          set moved [mean_arrival [dict get $below $cell]]
          if {$moved > $mean && $moved <= $aim + $clock_balance_tolerance && [load_slew $cell] <= $clock_max_slew
              && ($best eq "" || $moved > [lindex $best 1])} {
            set best [list resize $moved $smaller]
          }
        }
        $cell swapMaster [[ord::get_db] findMaster $own]
        estimate_parasitics -placement
      }
      if {$best eq ""} {
        break
      }
      if {[lindex $best 0] eq "resize"} {
        lassign $best - moved smaller
        $cell swapMaster [[ord::get_db] findMaster $smaller]
        lappend added "$own made $smaller"
        set mean $moved
        incr resized
        break
      }
      lassign $best buffer moved
      set front [add_delay $front $buffer clkbuf_balance_$delayed]
      incr delayed
      lappend added $buffer
      set mean $moved
    }
    estimate_parasitics -placement
    if {[llength $added] > 0} {
      utl::report [format "%s at depth %d, %d registers: %.1f -> %.1f ps through %s" [$cell getName] $level \
                     [llength [dict get $below $cell]] $start $mean [join $added " and "]]
    }
  }
}
utl::report "clk_main balance: $delayed buffers added, $resized tree buffers made smaller"
detailed_placement
estimate_parasitics -placement
