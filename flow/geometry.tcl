# Macro roles and area sums shared by the floorplan and its check

# Sorts the SRAMs into bin banks, contour buffers, the read buffer and the Q table.
# Lane and bank numbers come from the instance names, so any generate naming works.
proc floorplan_macros {block} {
  set roles [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set lane -1
    regexp {lane[^0-9.]*?\[?([0-9]+)} $name -> lane
    switch -- $master {
      fakeram_256x64 {
        dict lappend roles banks,$lane $inst
      }
      fakeram7_128x64 {
        if {$lane < 0} {
          dict set roles read_buffer $inst
        } else {
          dict set roles contour,$lane $inst
        }
      }
      fakeram7_256x32 {
        dict set roles q_table $inst
      }
    }
  }
  foreach key [dict keys $roles banks,*] {
    set ordered [lsort -command compare_banks [dict get $roles $key]]
    set lane [lindex [split $key ,] 1]
    dict set roles bank,$lane,0 [lindex $ordered 0]
    dict set roles bank,$lane,1 [lindex $ordered 1]
    dict unset roles $key
  }
  return $roles
}

proc bank_number {inst} {
  if {[regexp {bank[^0-9.]*?\[?([0-9]+)} [$inst getName] -> number]} {
    return $number
  }
  return 0
}

proc compare_banks {a b} {
  set order [expr {[bank_number $a] - [bank_number $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [$a getName] [$b getName]]
}

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Macro boxes and their halos clipped to the core; returns {macro_area halo_area}
proc macro_keepout_area {boxes halo core} {
  lassign $core cx0 cy0 cx1 cy1
  set macro_area 0.0
  set halos {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend halos [list [expr {max($x0 - $halo, $cx0)}] [expr {max($y0 - $halo, $cy0)}] \
                        [expr {min($x1 + $halo, $cx1)}] [expr {min($y1 + $halo, $cy1)}]]
  }
  return [list $macro_area [expr {[union_area $halos] - $macro_area}]]
}
