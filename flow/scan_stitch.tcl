# Scan chains by location after the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set lane_width [expr {($die_width - $middle_width) / $lanes}]
set middle_x0 [expr {$lanes / 2 * $lane_width}]
set middle_x1 [expr {$middle_x0 + $middle_width}]

# Root clock port of a clock net, through clock gates, buffers and inverters
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set clock_roots $name $root
  return $root
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A synchronizer's first stage (by its name, or fed straight from another
# clock's flop or a reset port) never drives a scan output.
proc first_stage {inst} {
  if {[regexp {\.stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match rst_* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]]} {
      set source [$iterm getInst]
      if {[clock_root [[$source findITerm CLK] getNet]] ne $root} {
        return 1
      }
    }
  }
  return 0
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# chain membership: lane columns, middle column, fabric clock
set chains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  if {$root eq "clk_fabric"} {
    dict lappend chains fabric [list $inst $x $y]
  } elseif {$root ne "clk_main"} {
    utl::error FLW 20 "[$inst getName] is clocked from no known clock port"
  } elseif {$x >= $middle_x0 && $x < $middle_x1} {
    dict lappend chains middle [list $inst $x $y]
  } else {
    set lane [expr {int($x < $middle_x0 ? $x / $lane_width : $lanes / 2 + ($x - $middle_x1) / $lane_width)}]
    set lane [expr {min(max($lane, 0), $lanes - 1)}]
    dict lappend chains lane,$lane [list $inst $x $y]
  }
}

# two chains a column, split at the median x
set members [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set flops [lsort -real -index 1 [dict get $chains lane,$lane]]
  set half [expr {[llength $flops] / 2}]
  dict set members [expr {2 * $lane}] [lrange $flops 0 [expr {$half - 1}]]
  dict set members [expr {2 * $lane + 1}] [lrange $flops $half end]
}
set flops [lsort -real -index 1 [dict get $chains middle]]
set half [expr {[llength $flops] / 2}]
dict set members [expr {2 * $lanes}] [lrange $flops 0 [expr {$half - 1}]]
dict set members [expr {2 * $lanes + 1}] [lrange $flops $half end]
dict set members [expr {2 * $lanes + 2}] [dict get $chains fabric]

proc port_x {name} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Order: vertical strips walked in a snake, starting from the strip nearest
# the scan input, an even number of strips so both ends come back north.
proc chain_order {flops start_x} {
  global scan_strip_width
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set strips [expr {max(2, 2 * int(ceil(($x1 - $x0) / $scan_strip_width / 2.0)))}]
  set step [expr {max(($x1 - $x0) / $strips, 1e-3)}]
  set from_east [expr {abs($start_x - $x1) < abs($start_x - $x0)}]
  set groups [dict create]
  foreach flop $flops {
    set strip [expr {min(int(([lindex $flop 1] - $x0) / $step), $strips - 1)}]
    if {$from_east} {
      set strip [expr {$strips - 1 - $strip}]
    }
    dict lappend groups $strip $flop
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $groups $strip]} {
      continue
    }
    set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 2 [dict get $groups $strip]]
  }
  return [lmap flop $order {lindex $flop 0}]
}

set enable_net [$block findNet $scan_enable_port]
dict for {chain flops} $members {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set order [chain_order $flops [port_x "scan_in\[$chain\]"]]

  # move synchronizer first stages off the end
  set tail {}
  while {[llength $order] > 1 && [first_stage [lindex $order end]]} {
    set tail [linsert $tail 0 [lindex $order end]]
    set order [lrange $order 0 end-1]
  }
  set order [concat [lrange $order 0 end-1] $tail [lrange $order end end]]

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the RTL ties the scan output low; the tie cell goes with its net
  set tied [$out_port getNet]
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  utl::report [format "scan chain %2d: %5d flops, ends on %s" $chain [llength $order] [[lindex $order end] getName]]
}
