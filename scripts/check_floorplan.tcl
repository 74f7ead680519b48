# Floorplan and scan check of a placed kazbek_ed: openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF set
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS)
                    : [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]}]
source $settings
source [file join [file dirname [file normalize [info script]]] .. flow geometry.tcl]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# the netlist with its scan flops (after the floorplan), the placed or the routed design
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {netlist placed routed}} {
  puts "FAIL setup: CHECK_STAGE $stage is none of netlist, placed, routed"
  exit 1
}

# targets that make passes on
foreach {name variable} {CHECK_SLVT_LIMIT slvt_limit CHECK_CHAIN_LIMIT scan_chain_limit} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  set $variable $::env($name)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# settings
check settings [expr {$lanes == 8 && $aspect_ratio == 5.0 && $target_utilisation == 0.62 && $macro_halo == 2.0}] \
  "lanes $lanes, aspect $aspect_ratio, utilisation $target_utilisation, halo $macro_halo"
check "routing layers" [expr {[regexp {^M[1-7]-M7$} $signal_layers] && [regexp {^M[1-7]-M[1-7]$} $clock_layers]}] \
  "signals $signal_layers, clocks $clock_layers"

# outline: the die, which the core fills
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
lassign $frozen_outline frozen_width frozen_height
check outline [expr {abs($width - $aspect_ratio * $height) <= $site_width && abs($width - $frozen_width) < 0.001
                     && abs($height - $frozen_height) < 0.001}] \
  [format "%.3f x %.3f um, %.4f:1, frozen at %.3f x %.3f um" $width $height [expr {$width / $height}] \
     $frozen_width $frozen_height]
set lane_width [expr {($width - $middle_width) / $lanes}]

proc column {lane} {
  global lanes lane_width middle_width core_x0
  set x0 [expr {$core_x0 + $lane * $lane_width + ($lane >= $lanes / 2 ? $middle_width : 0.0)}]
  return [list $x0 [expr {$x0 + $lane_width}]]
}
set middle [list [lindex [column [expr {$lanes / 2 - 1}]] 1] [lindex [column [expr {$lanes / 2}]] 0]]

# macros: place, edge and the side their pins face
set roles [floorplan_macros $block]
set boxes {}
foreach role [dict keys $roles] {
  lappend boxes [box_um [[dict get $roles $role] getBBox]]
}

proc pin_side {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] < $middle ? "west" : "east"}]
}

proc macro_check {role edge column_range facing} {
  global roles core_y0 core_y1
  if {![dict exists $roles $role]} {
    check "macro $role" 0 "not found"
    return
  }
  set inst [dict get $roles $role]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $column_range c0 c1
  set on_edge [expr {$edge eq "north" ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
  set side [pin_side $inst]
  set ok [expr {$on_edge && $x0 >= $c0 - 0.01 && $x1 <= $c1 + 0.01 && $side eq $facing}]
  check "macro $role" $ok [format "(%.3f %.3f) %s, %s edge, pins face %s" $x0 $y0 [$inst getOrient] $edge $side]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  macro_check bank,$lane,0 north [column $lane] east
  macro_check bank,$lane,1 north [column $lane] west
  macro_check contour,$lane south [column $lane] west
  if {[dict exists $roles bank,$lane,0] && [dict exists $roles bank,$lane,1] && [dict exists $roles contour,$lane]} {
    lassign [box_um [[dict get $roles bank,$lane,0] getBBox]] b0x0 - b0x1
    lassign [box_um [[dict get $roles bank,$lane,1] getBBox]] b1x0 - b1x1
    lassign [box_um [[dict get $roles contour,$lane] getBBox]] cx0 - cx1
    set channel [expr {$b1x0 - $b0x1}]
    check "lane $lane channel" [expr {abs($channel - $channel_width) < 1.0 && abs($cx0 - $b1x0) < 0.1}] \
      [format "%.2f um between the banks, contour buffer at %.3f under bank 1 at %.3f" $channel $cx0 $b1x0]
  }
}
macro_check q_table north $middle east
macro_check read_buffer north $middle west

# halos: no row and no cell inside a macro's keep-out
set keepouts {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                         [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
}
proc overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout k0 l0 k1 l1
    if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
      return 1
    }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  incr bad_rows [overlaps [box_um [$row getBBox]] $keepouts]
}
set bad_cells 0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  if {[$inst isPlaced]} {
    incr bad_cells [overlaps $box $keepouts]
  }
  if {[$master getType] eq "CORE"} {
    lassign $box x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    incr cell_count
  }
}
check halos [expr {$bad_rows == 0 && $bad_cells == 0}] \
  "$bad_rows rows and $bad_cells cells within $macro_halo um of a macro"

# utilisation: cells (no taps) over the core less macros and their halos inside it
lassign [macro_keepout_area $boxes $macro_halo [list $core_x0 $core_y0 $core_x1 $core_y1]] macro_area halo_area
set free_area [expr {$width * $height - $macro_area - $halo_area}]
set utilisation [expr {$cell_area / $free_area}]
# The netlist and the placed design are held to the target, within half the step between neighbouring 5:1
# outlines. The routed figure is given only, as the tree and hold repair add to it.
set utilisation_detail [format "%s %.1f%% (%d cells, %.1f um2 over %.1f um2 free; target %.0f%%)" $stage \
                          [expr {100 * $utilisation}] $cell_count $cell_area $free_area [expr {100 * $target_utilisation}]]
if {$stage eq "routed"} {
  puts "INFO utilisation: $utilisation_detail"
} else {
  check utilisation [expr {abs($utilisation - $target_utilisation) <= 0.025}] $utilisation_detail
}
if {$stage eq "netlist"} {
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# pins: edge, place and layer
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      return [list $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    }
  }
  return {}
}

proc edge_of {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  if {$y1 >= $core_y1 - 0.001} { return north }
  if {$y0 <= $core_y0 + 0.001} { return south }
  if {$x0 <= $core_x0 + 0.2} { return west }
  if {$x1 >= $core_x1 - 0.2} { return east }
  return inside
}

set wrong_layer {}
set wrong_place {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    lappend wrong_place "$name unplaced"
    continue
  }
  lassign $place layer x y x0 y0 x1 y1
  if {$layer ni $pin_layers} {
    lappend wrong_layer "$name on $layer"
  }
  set edge [edge_of $x0 $y0 $x1 $y1]
  set range {}
  if {[regexp {^phy_(main_data|eye_data|eye_phase|eye_threshold|lane_ready)\[([0-9]+)\]$} $name -> bus bit]} {
    set size [dict get {main_data 72 eye_data 72 eye_phase 6 eye_threshold 7 lane_ready 1} $bus]
    set want south
    set range [column [expr {$bit / $size}]]
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> - chain]} {
    set want north
    set range [expr {$chain < 2 * $lanes ? [column [expr {$chain / 2}]] : $middle}]
  } elseif {[string match {[sm]_axis_*} $name]} {
    set want north
    set range $middle
  } else {
    set want west
  }
  if {$edge ne $want || ($range ne "" && ($x < [lindex $range 0] || $x > [lindex $range 1]))} {
    lappend wrong_place [format "%s at (%.3f %.3f) %s" $name $x $y $edge]
  }
}
check "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins off [join $pin_layers { and }] [lrange $wrong_layer 0 4]"
check "pin places" [expr {[llength $wrong_place] == 0}] \
  "[llength $wrong_place] pins off their edge or column [lrange $wrong_place 0 4]"

# tracks for every routing layer up to M7
set track_layers {}
foreach grid [$block getTrackGrids] {
  lappend track_layers [[$grid getTechLayer] getName]
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $track_layers} {
    lappend missing $layer
  }
}
check tracks [expr {[llength $missing] == 0}] "missing on: $missing"

# scan chains: walk each from scan_in through SI and QN to scan_out
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return [clock_port [[$driver findITerm CLK] getNet]]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  return ""
}

# a net and the nets behind the buffers and inverters that repair put on it
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set chain_count [expr {2 * $lanes + 3}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set next ""
    set reached [buffered_nets $net]
    foreach branch $reached {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || $length > $scan_flops} {
      break
    }
    incr length
    set last $next
    set clock [clock_port [[$next findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $length
  lappend chain_lengths $length
  set ends [expr {[$out_port getNet] in $reached && $length > 0}]
  set want [expr {$chain == $chain_count - 1 ? "clk_fabric" : "clk_main"}]
  if {!$ends || $clocks ne [list $want] || [string match {*.stage\[0\]*} [$last getName]]} {
    lappend chain_faults "chain $chain: $length flops, clocks $clocks, ends at the port $ends"
  }
}
check "scan chains" [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
  "$chain_count chains, $stitched of $scan_flops scan flops stitched [lrange $chain_faults 0 3]"
set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
check "scan chain lengths" [expr {$longest > 0 && $longest <= $scan_chain_limit}] \
  "longest $longest flops, shortest [tcl::mathfunc::min $longest {*}$chain_lengths], at most $scan_chain_limit"

# Vt mix: logic cells only, since taps, fill and decaps carry no signal
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
check "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%d of %d cells, %.1f%% (at most %d%%)" $slvt_cells $logic_cells $slvt_share $slvt_limit]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
