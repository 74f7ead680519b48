# Netlist and stitched chain lengths of a layout: SCAN_LAYOUT (.odb) in, SCAN_NETLIST and SCAN_CHAINS out
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]

# cells without a signal pin (taps, end caps, fill, decaps) stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] eq "SIGNAL"}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

source [file join [file dirname [file normalize [info script]]] scan_chain_walk.tcl]

# Walk each chain from its input port along SI and QN, and write its length and whether its output
# is inverted. A chain is given length -1 where a net before its output port has no scan load, or
# more than one, or where it runs in a loop.
set chains [open $::env(SCAN_CHAINS) w]
set instance_count [llength [$block getInsts]]
set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set out_name "scan_out\[$chain\]"
  set net [$in_port getNet]
  set length 0
  set inversions 0
  while {$net ne "NULL" && [set parity [port_parity $net $out_name]] < 0} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1 || $length > $instance_count} {
      set length -1
      break
    }
    lassign [lindex $loads 0] iterm inverted
    incr length
    incr inversions [expr {$inverted + 1}]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    set length -1
  }
  if {$length >= 0} {
    incr inversions $parity
  }
  puts $chains "$chain $length [expr {$inversions % 2}]"
  utl::report [format "scan chain %2d: %5d flops" $chain $length]
  incr chain
}
close $chains
