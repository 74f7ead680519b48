# clk_main tree balance, after the tree is built and the SRAM gates lifted
#
# The builder's east branch point drives 11 tree cells over more than half the core, so the far ones arrive 30
# to 45 ps after the rest, while the small middle branch arrives about 20 ps early. An overloaded branch point
# is split in two by x, each half driven from the centre of its loads. Then, from the root down, a subtree
# that is a step or more ahead of the latest leaf subtree is fed through one more buffer, the one that brings
# its mean arrival closest to that aim without passing it.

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

proc subtree_means {level} {
  global below depth clock_balance_registers
  set means [dict create]
  dict for {cell pins} $below {
    if {[dict get $depth $cell] == $level && [llength $pins] >= $clock_balance_registers
        && [string match BUF* [[$cell getMaster] getName]]} {
      dict set means $cell [mean_arrival $pins]
    }
  }
  return $means
}

# one more buffer ahead of a tree buffer's input, and its removal
proc add_delay {cell buffer name} {
  set block [ord::get_db_block]
  set input [$cell findITerm A]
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
  set input [$cell findITerm A]
  set net [[$delay findITerm A] getNet]
  set inner [$input getNet]
  $input disconnect
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $inner
  $input connect $net
}

# delays, from the root down
lassign [subtrees clk_main] below depth
set aim [tcl::mathfunc::max {*}[dict values [subtree_means $clock_balance_aim_depth]]]
utl::report [format "clk_main balance: aim %.1f ps, the latest subtree at depth %d" $aim $clock_balance_aim_depth]
set delayed 0
for {set level 1} {$level <= $clock_balance_depth} {incr level} {
  dict for {cell mean} [subtree_means $level] {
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
      if {$best eq ""} {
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
utl::report "clk_main balance: $delayed buffers added"
detailed_placement
estimate_parasitics -placement
