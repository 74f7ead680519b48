# Scan chains reordered by clock leaf, once the tree is built
#
# Stitched by place alone, hardly any shift pair shared a leaf buffer, and the skew between leaves with
# the derate on the unshared clock path took about 5,400 hold buffers. Each chain keeps its flops, its
# first and its last flop; the flops between are grouped by the net that clocks them, so that most QN to
# SI pairs share a leaf and its clock path.
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the scan flop that drives a net, if any
proc scan_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[scan_flop $inst]} {
    return $inst
  }
  return ""
}

# predecessor of each scan flop in its chain
set previous [dict create]
set has_next [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source [scan_source $net]
  dict set previous [$inst getName] $source
  if {$source ne ""} {
    dict set has_next [$source getName] $inst
  }
}

# chains from their first flops, whose scan input comes from a port
set chains {}
dict for {name source} $previous {
  if {$source ne ""} {
    continue
  }
  set chain [list [$block findInst $name]]
  while {[dict exists $has_next $name]} {
    set next [dict get $has_next $name]
    lappend chain $next
    set name [$next getName]
  }
  lappend chains $chain
}

set pairs_before 0
set pairs_after 0
set flop_count 0
foreach chain $chains {
  set count [llength $chain]
  incr flop_count $count
  set leaf_of {}
  foreach inst $chain {
    lappend leaf_of [[[$inst findITerm CLK] getNet] getName]
  }
  set chain_pairs 0
  for {set i 1} {$i < $count} {incr i} {
    if {[lindex $leaf_of $i] eq [lindex $leaf_of [expr {$i - 1}]]} {
      incr chain_pairs
    }
  }
  incr pairs_before $chain_pairs
  if {$count < 4} {
    incr pairs_after $chain_pairs
    continue
  }

  # leaf groups of the flops between the ends, ranked by their mean place in the chain; the first flop's
  # leaf leads and the last one's closes
  set first_leaf [lindex $leaf_of 0]
  set last_leaf [lindex $leaf_of end]
  set groups [dict create]
  set index_sum [dict create]
  for {set i 1} {$i < $count - 1} {incr i} {
    set leaf [lindex $leaf_of $i]
    dict lappend groups $leaf [lindex $chain $i]
    dict incr index_sum $leaf $i
  }
  set ranked {}
  dict for {leaf members} $groups {
    set rank [expr {double([dict get $index_sum $leaf]) / [llength $members]}]
    if {$leaf eq $first_leaf} {
      set rank -1.0
    } elseif {$leaf eq $last_leaf} {
      set rank $count
    }
    lappend ranked [list $leaf $rank]
  }
  set order [list [lindex $chain 0]]
  foreach entry [lsort -real -index 1 $ranked] {
    lappend order {*}[dict get $groups [lindex $entry 0]]
  }
  lappend order [lindex $chain end]

  # rewire each scan input to the new predecessor's output
  for {set i 1} {$i < $count} {incr i} {
    set inst [lindex $order $i]
    set source [lindex $order [expr {$i - 1}]]
    set scan_input [$inst findITerm SI]
    set net [[$source findITerm QN] getNet]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    if {[[[$inst findITerm CLK] getNet] getName] eq [[[$source findITerm CLK] getNet] getName]} {
      incr pairs_after
    }
  }
}

utl::report [format "scan chains by leaf: %d chains, %d flops, shift pairs on one leaf %d before and %d after" \
               [llength $chains] $flop_count $pairs_before $pairs_after]
