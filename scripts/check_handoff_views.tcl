# Hand-off views (HANDOFF_DIR) read back: pins of LEF, Liberty and netlist, and a small top (HANDOFF_TOP) at CHECK_CORNER
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

# ports of the routed netlist, bit by bit
set netlist_ports {}
set file [open $handoff_dir/kazbek_ed.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[dict size $netlist_ports] > 0 && [string trim $line] ne ""} {
    break
  }
}
close $file

# abstract
read_lef $tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff_dir/kazbek_ed.lef
set master [[ord::get_db] findMaster kazbek_ed]
set width [$master getWidth]
set height [$master getHeight]
set edge [expr {[[ord::get_db] getDbuPerMicron] * 1.0}]
set lef_ports {}
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies $name [lsort -unique $layers]
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] <= $edge} {
        set side south
      } elseif {[$box yMin] >= $height - $edge} {
        set side north
      } elseif {[$box xMax] <= $edge} {
        set side west
      } elseif {[$box xMin] >= $width - $edge} {
        set side east
      } else {
        set side inside
      }
      dict incr sides "$side [[$box getTechLayer] getName]"
    }
  }
}
check "LEF size" 1 "[expr {$width / $edge}] x [expr {$height / $edge}] um"
check "LEF pins match the netlist" [expr {[lsort -stride 2 $lef_ports] eq [lsort -stride 2 $netlist_ports]}] \
  "([dict size $lef_ports] signal pins, [dict size $netlist_ports] netlist ports)"
dict for {place count} $sides {
  check "LEF pins on $place" [expr {[lindex $place 0] ne "inside" && [lindex $place 1] in {M5 M7}}] "$count"
}
dict for {name layers} $supplies {
  check "LEF supply $name" [expr {"M8" in $layers && "M9" in $layers}] "on $layers"
}

# Liberty
# One corner a session: with several loaded, the top took the slow corner's clock tree delay at the others.
foreach group {SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib*]] 0]
}
read_liberty $handoff_dir/kazbek_ed_$corner.lib
set lib_ports {}
foreach port [get_lib_pins kazbek_ed_$corner/kazbek_ed/*] {
  dict set lib_ports [get_property $port name] [get_property $port direction]
}
foreach name [dict keys $lib_ports] {
  if {[llength [dict filter $lib_ports key "$name\\\[*"]] > 0} {
    dict unset lib_ports $name
  }
}
check "Liberty $corner pins match the LEF" [expr {[lsort -stride 2 $lib_ports] eq [lsort -stride 2 $lef_ports]}] \
  "([dict size $lib_ports] pins)"

# small top
# Ideal clocks stand for a chip tree that is balanced with the block's own: the block's arcs then count
# from its registers' clock, and its tree delay is taken off.
read_verilog $::env(HANDOFF_TOP)
link_design handoff_top
create_clock -name clk_main -period 677.6 [get_ports clk_main]
create_clock -name clk_fabric -period 1250.0 [get_ports clk_fabric]
foreach pin {phy_main_data[0] phy_lane_ready[0] phy_eye_phase[0] s_axis_tvalid s_axis_tready m_axis_tvalid m_axis_tready} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through [get_pins u_block/$pin] -path_delay $delay] 0]
    set slack [expr {$path eq "" ? "" : [format %.1f [get_property $path slack]]}]
    check "top $corner $delay through $pin" [expr {$slack ne "" && $slack >= 0}] "slack $slack"
  }
}
report_checks -through [get_pins u_block/phy_main_data[0]] -path_delay min_max -format full_clock_expanded
report_checks -through [get_pins u_block/phy_eye_phase[0]] -path_delay min_max -format full_clock_expanded

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
