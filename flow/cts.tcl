# Clock trees, SRAM clocks on the register tree, repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
set stage_corners $timing_corners
source $flow_dir/setup.tcl

set block [ord::get_db_block]

# a buffer at every port, placed before the tree so that repair sees it
buffer_ports -inputs -outputs
detailed_placement

# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off before the tree is
# built and hung on the register tree afterwards. A gated SRAM is found by the
# clock-gate cell that drives its clock net: the gate's clock pin is taken off
# instead, and the gate takes the place of the SRAM's leaf buffer.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_pin [$inst findITerm $macro_clock_pin]
    set pin $macro_pin
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set pin [[$driver getInst] findITerm CLK]
    }
    lappend macro_clocks $pin [[$pin getNet] getName] $macro_pin
    $pin disconnect
  }
}

# trees
set clock_tree_options {}
if {[file exists $hook_dir/cts.tcl]} {
  source $hook_dir/cts.tcl
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
  {*}$clock_tree_options

# Leaf nets of a clock net through buffers alone, so gated branches are left out
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } elseif {[string match SDF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return {}
}

# Each SRAM gets a leaf buffer of its own, or its clock gate, fed from the net
# that feeds the nearest leaf buffer, so it sits at the depth of the flops
# without loading their leaf.
set leaves [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach {pin root macro_pin} $macro_clocks {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_nets [$block findNet $root]]
  }
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach net [dict get $leaves $root] {
    lassign [driver_place $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  $pin connect [[$leaf_buffer findITerm A] getNet]
  set inst [$pin getInst]
  if {$pin eq $macro_pin} {
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_macro -net_name clknet_macro
  } else {
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
  }
  utl::report [format "%-60s beside %s" [[$macro_pin getInst] getName] [$leaf_buffer getName]]
}
detailed_placement

source $flow_dir/scan_leaf_order.tcl
source $flow_dir/macro_clock_lift.tcl

# port budgets now count from the tree
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
hold_constraints
estimate_parasitics -placement
source $flow_dir/clock_balance.tcl
source $flow_dir/lane_clock_trim.tcl
foreach step $clock_steps {
  source $step
}
report_clock_skew -scenes $lib_corner
report_clock_skew -scenes $hold_corner
report_clock_latency -scenes $lib_corner
report_clock_latency -scenes $hold_corner

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# timing with the tree
estimate_parasitics -placement
report_design_area
foreach corner $stage_corners {
  utl::report "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 2 -format full_clock_expanded
report_clock_skew -scenes $lib_corner
report_clock_skew -scenes $hold_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $flow_dir/macro_gate_report.tcl

write_stage
