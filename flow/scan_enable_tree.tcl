# Scan enable tree of equal depth, built by recursive bisection of its loads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 50 "net $scan_enable_port has no loads"
}
set enable_net [$enable_port getNet]

# loads, through any buffers an earlier repair put on the net
set loads {}
set old_cells {}
set old_nets {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend old_cells $inst
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
      continue
    }
    if {$inverted} {
      utl::error FLW 51 "[$inst getName] takes $scan_enable_port inverted"
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 50 "net $scan_enable_port has no loads"
}

# the earlier buffers go, loads stay unconnected until their leaf is built
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Groups by halving the longer side at the median, down to the given count
# and span. A pair is never split, so the levels always close on one group.
proc bisect {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $limit && ($count <= 2 || max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {$count / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

# A buffer at (x, y) in DBU on a new net, held inside the core
set core [$block getCoreArea]
proc add_buffer {master_name name x y} {
  global block db core
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 52 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master scan_enable_buffer_$name]
  set left [expr {round($x - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y - [$master getHeight] / 2.0)}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect [odb::dbNet_create $block scan_enable_$name]
  return $inst
}

# levels from the leaves up, one buffer a group at its centroid
if {$scan_enable_branch_loads < 2} {
  utl::error FLW 53 "scan_enable_branch_loads must be 2 or more"
}
set span [expr {$scan_enable_span * $dbu}]
set level 1
set groups [bisect $loads $scan_enable_leaf_loads $span]
while {1} {
  set master [expr {[llength $groups] == 1 ? $scan_enable_root_buffer
    : $level == 1 ? $scan_enable_leaf_buffer : $scan_enable_branch_buffer}]
  set items {}
  set index 0
  set widest 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
    set buffer [add_buffer $master ${level}_$index $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend items [list [$buffer findITerm A] $x $y]
    set widest [expr {max($widest, [llength $group])}]
    incr index
  }
  utl::report [format "scan enable level %d: %4d x %s, fanout up to %d" \
    $level [llength $groups] $master $widest]
  if {[llength $groups] == 1} {
    break
  }
  incr level
  set groups [bisect $items $scan_enable_branch_loads $span]
}

# The top buffer sits near the middle of the die, so the port reaches it over
# a trunk with a buffer beside the pin and one at every span along the way.
set port_box [$enable_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
lassign [lrange [lindex $items 0] 1 2] top_x top_y
set hops [expr {max(1, int(ceil((abs($top_x - $port_x) + abs($top_y - $port_y)) / $span)))}]
set load [lindex $items 0 0]
for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
  incr level
  set x [expr {$port_x + ($top_x - $port_x) * $hop / $hops}]
  set y [expr {$port_y + ($top_y - $port_y) * $hop / $hops}]
  set buffer [add_buffer $scan_enable_root_buffer ${level}_0 $x $y]
  $load connect [[$buffer findITerm Y] getNet]
  set load [$buffer findITerm A]
}
$load connect $enable_net
utl::report [format "scan enable trunk: %d x %s from the port" $hops $scan_enable_root_buffer]

global_connect
utl::report "scan enable tree: [llength $loads] loads, $level levels, [llength $old_cells] earlier buffers removed"
