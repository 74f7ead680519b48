# Outline, macros, pins and taps of kazbek_ed
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area of the netlist and the scan flops it will get
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}
set planned_area [expr {$cell_area + $scan_growth}]

# macro roles
set roles [floorplan_macros $block]
foreach key {q_table read_buffer} {
  if {![dict exists $roles $key]} {
    utl::error FLW 1 "no $key macro found"
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach key [list bank,$lane,0 bank,$lane,1 contour,$lane] {
    if {![dict exists $roles $key]} {
      utl::error FLW 2 "no macro for $key"
    }
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Macro places for an outline: lane columns in PHY order with the middle column
# between lane LANES/2-1 and LANES/2. Returns {role x y orientation} items.
proc macro_places {width height} {
  global roles lanes middle_width channel_width site_width
  lassign [macro_size [dict get $roles bank,0,0]] bank_width bank_height
  set lane_width [expr {($width - $middle_width) / $lanes}]
  set margin [expr {($lane_width - 2 * $bank_width - $channel_width) / 2.0}]
  set places {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x0 [expr {$lane * $lane_width}]
    if {$lane >= $lanes / 2} {
      set x0 [expr {$x0 + $middle_width}]
    }
    set bank0_x [snap [expr {$x0 + $margin}] $site_width]
    set bank1_x [snap [expr {$x0 + $margin + $bank_width + $channel_width}] $site_width]
    lappend places [list bank,$lane,0 $bank0_x [expr {$height - $bank_height}] MY]
    lappend places [list bank,$lane,1 $bank1_x [expr {$height - $bank_height}] R0]
    lappend places [list contour,$lane $bank1_x 0.0 R0]
  }
  set middle_x [expr {$lanes / 2 * $lane_width}]
  lassign [macro_size [dict get $roles q_table]] q_width q_height
  lassign [macro_size [dict get $roles read_buffer]] read_width read_height
  lappend places [list q_table [snap [expr {$middle_x + $margin}] $site_width] [expr {$height - $q_height}] MY]
  lappend places [list read_buffer [snap [expr {$middle_x + $middle_width - $margin - $read_width}] $site_width] \
                    [expr {$height - $read_height}] R0]
  return $places
}

proc place_boxes {places} {
  global roles
  set boxes {}
  foreach place $places {
    lassign $place role x y
    lassign [macro_size [dict get $roles $role]] w h
    lappend boxes [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
  }
  return $boxes
}

# outline: of the exact 5:1 outlines on the height step, the one whose free core (less macros and their halos
# inside it) holds the netlist nearest the target
set best_error 1.0
for {set steps 30} {$steps < 80} {incr steps} {
  set trial_height [expr {round($steps * $outline_step_y * 1000) / 1000.0}]
  set trial_width [expr {round($aspect_ratio * $trial_height * 1000) / 1000.0}]
  lassign [macro_keepout_area [place_boxes [macro_places $trial_width $trial_height]] $macro_halo \
             [list 0 0 $trial_width $trial_height]] macro_area halo_area
  set trial_free [expr {$trial_width * $trial_height - $macro_area - $halo_area}]
  set error [expr {abs($planned_area / $trial_free - $target_utilisation)}]
  if {$error < $best_error} {
    set best_error $error
    set width $trial_width
    set height $trial_height
  }
}
utl::report [format "outline for the netlist %.3f x %.3f um" $width $height]
if {[info exists frozen_outline]} {
  lassign $frozen_outline frozen_width frozen_height
  if {abs($frozen_width - $width) > 0.001 || abs($frozen_height - $height) > 0.001} {
    utl::warn FLW 5 [format "the netlist asks for %.3f x %.3f um, the frozen outline %.3f x %.3f um is kept" \
                       $width $height $frozen_width $frozen_height]
  }
  set width $frozen_width
  set height $frozen_height
}
set places [macro_places $width $height]
lassign [macro_keepout_area [place_boxes $places] $macro_halo [list 0 0 $width $height]] macro_area halo_area
set free_area [expr {$width * $height - $macro_area - $halo_area}]
set lane_width [expr {($width - $middle_width) / $lanes}]
lassign [macro_size [dict get $roles bank,0,0]] bank_width bank_height
if {$lane_width < 2 * $bank_width + $channel_width + 2 * $macro_halo} {
  utl::warn FLW 3 [format "lane columns of %.2f um leave no row between neighbouring banks" $lane_width]
}
utl::report [format "cells %.1f um2 (%d flops, scan adds %.1f), planned %.1f um2" \
               $cell_area $flop_count $scan_growth $planned_area]
utl::report [format "macros %.1f um2, halos in the core %.1f um2, free %.1f um2" $macro_area $halo_area $free_area]
utl::report [format "outline %.3f x %.3f um (%.2f:1), lanes %.3f um, planned utilisation %.1f%%" \
               $width $height [expr {$width / $height}] $lane_width [expr {100.0 * $planned_area / $free_area}]]

# rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
foreach place $places {
  lassign $place role x y orientation
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::report [format "%-12s %-60s %9.3f %7.3f %s" $role [$inst getName] $x $y $orientation]
}

# Pin tracks that a supply strap of the same layer covers are skipped.
proc strap_blocks {strap} {
  dict with strap {
    return [list $offset [expr {2 * $width + $spacing}] $pitch $spacing]
  }
}
set layer_tracks [dict create M5 {0.012 0.048} M7 {0.016 0.064}]
set layer_widths [dict create M5 0.024 M7 0.032]
set layer_blocks [dict create M5 [strap_blocks $m5_strap] M7 [strap_blocks $m7_strap]]
set used_tracks [dict create M5 {} M7 {}]

proc free_track {layer x} {
  global layer_tracks layer_blocks used_tracks
  lassign [dict get $layer_tracks $layer] offset pitch
  lassign [dict get $layer_blocks $layer] strap_offset strap_span strap_pitch gap
  set k [expr {round(($x - $offset) / $pitch)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
    set track [expr {$offset + ($k + $step) * $pitch}]
    set phase [expr {fmod($track - $strap_offset + $gap + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase < $strap_span + 2 * $gap} {
      continue
    }
    if {[lsearch -exact [dict get $used_tracks $layer] [expr {$k + $step}]] >= 0} {
      continue
    }
    dict lappend used_tracks $layer [expr {$k + $step}]
    return $track
  }
  utl::error FLW 4 "no free $layer track near $x"
}

# Spreads ports evenly over [x0, x1] of the north or south edge, layers taken in turn.
proc place_edge_pins {ports x0 x1 edge} {
  global pin_layers pin_depth layer_widths height
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [free_track $layer [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]]
    set y [expr {$edge eq "north" ? $height - $pin_depth / 2.0 : $pin_depth / 2.0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $layer_widths $layer] $pin_depth]
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc column_x {lane} {
  global lanes lane_width middle_width
  set x0 [expr {$lane * $lane_width}]
  if {$lane >= $lanes / 2} {
    set x0 [expr {$x0 + $middle_width}]
  }
  return $x0
}

# PHY pins in front of each lane, main and eye bits side by side
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports {}
  for {set bit [expr {72 * $lane}]} {$bit < 72 * ($lane + 1)} {incr bit} {
    lappend ports "phy_main_data\[$bit\]" "phy_eye_data\[$bit\]"
  }
  lappend ports "phy_lane_ready\[$lane\]"
  lappend ports {*}[bus_bits phy_eye_phase [expr {6 * $lane}] [expr {6 * $lane + 5}]]
  lappend ports {*}[bus_bits phy_eye_threshold [expr {7 * $lane}] [expr {7 * $lane + 6}]]
  set x0 [column_x $lane]
  place_edge_pins $ports [expr {$x0 + 0.5}] [expr {$x0 + $lane_width - 0.5}] south
}

# scan pins of the lanes in the channel between the banks
for {set lane 0} {$lane < $lanes} {incr lane} {
  set chain [expr {2 * $lane}]
  set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]" "scan_in\[[expr {$chain + 1}]\]" "scan_out\[[expr {$chain + 1}]\]"]
  set channel_x0 [expr {[lindex [lsearch -inline -index 0 $places bank,$lane,0] 1] + $bank_width}]
  set channel_x1 [lindex [lsearch -inline -index 0 $places bank,$lane,1] 1]
  place_edge_pins $ports [expr {$channel_x0 + 2.0}] [expr {$channel_x1 - 2.0}] north
}

# packet and middle scan pins over the middle column
set middle_x [expr {$lanes / 2 * $lane_width}]
set chain [expr {2 * $lanes}]
set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]" "scan_in\[[expr {$chain + 1}]\]" "scan_out\[[expr {$chain + 1}]\]"]
lappend ports {*}[bus_bits s_axis_tdata 0 63] s_axis_tvalid s_axis_tlast s_axis_tready
lappend ports {*}[bus_bits m_axis_tdata 0 63] m_axis_tvalid m_axis_tlast m_axis_tready
lappend ports "scan_in\[[expr {$chain + 2}]\]" "scan_out\[[expr {$chain + 2}]\]"
place_edge_pins $ports [expr {$middle_x + 2.0}] [expr {$middle_x + $middle_width - 2.0}] north

# Clocks, resets and test pins on the west edge. M5 and M7 run north-south, so
# these pins lie along the edge and are reached from M4 or M6 through a via.
# They stand on the third track of their layer, because a via on the first
# one reaches past the die's edge.
set west_ports {clk_main clk_fabric rst_main_n rst_fabric_n test_mode scan_en}
set west_pitch 1.08
set y0 [snap [expr {$height / 2.0 - $west_pitch * [llength $west_ports] / 2.0}] $row_height]
set index 0
foreach port $west_ports {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  lassign [dict get $layer_tracks $layer] offset pitch
  place_pin -pin_name $port -layer $layer -location [list [expr {$offset + 2 * $pitch}] [expr {$y0 + $index * $west_pitch}]] \
    -pin_size [list [dict get $layer_widths $layer] $pin_depth]
  incr index
}

# taps, also in the short rows beside macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
