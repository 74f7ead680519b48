# SRAM clocks moved up the tree, once it is built
#
# Each SRAM hangs on a clock buffer or clock gate of its own at the depth of the registers. The SRAMs need 50 ps of hold at
# every input, and their data and address come from registers at that depth or behind clock gates, so each
# such pin took two or more hold buffers. Fed from a net higher in the tree, the SRAMs are clocked about one
# buffer earlier, which their input paths have the setup slack for.
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the driver of each SRAM clock pin: its leaf buffer, or its clock gate
set lifted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput]
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    set pin [[$driver getInst] findITerm CLK]
    set levels $macro_gate_lift
  } elseif {[string match clkbuf_macro* [[$driver getInst] getName]]} {
    set pin [[$driver getInst] findITerm A]
    set levels $macro_clock_lift
  } else {
    utl::error FLW 31 "[$inst getName]: clock pin driven by [[$driver getInst] getName] ($master), not by its leaf buffer or gate"
  }
  set above [tree_net_above [$pin getNet] $levels]
  $pin disconnect
  $pin connect $above
  utl::report "[$inst getName]: $master moved up $levels levels"
  incr lifted
}
utl::report "SRAM clock drivers moved up: $lifted"
