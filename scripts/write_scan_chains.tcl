# Scan chain description of a routed layout: SCAN_LAYOUT (.odb) in, SCAN_DESCRIPTION out
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] scan_chain_walk.tcl]

# Clock port behind a clock net, through clock gates, buffers and inverters
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $clock_ports $name]} {
    return [dict get $clock_ports $name]
  }
  dict set clock_ports $name ""
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set clock_ports $name $port
  return $port
}

set failures 0
proc chain_failure {chain message} {
  global failures
  incr failures
  puts "FAIL chain $chain: $message"
}

# chain ports, by index
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
set out_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    lappend out_names [$bterm getName]
  }
}
if {[llength $indices] == 0 || [llength $indices] != [llength $out_names]} {
  utl::error FLW 80 "[llength $indices] scan inputs and [llength $out_names] scan outputs"
}

# Each chain is walked from scan_in along SI and the flop's output to scan_out. Every flop has an
# owner, so a loop or a flop reached from two chains shows when the walk comes back to it.
set owner [dict create]
set rows {}
foreach chain $indices {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  if {[$block findBTerm $out_name] eq "NULL"} {
    chain_failure $chain "no $out_name"
    continue
  }
  set net [[$block findBTerm $in_name] getNet]
  if {$net eq "NULL"} {
    chain_failure $chain "$in_name is not connected"
    continue
  }
  set from $in_name
  set flops {}
  set inversions 0
  set complete 0
  while {$net ne "NULL"} {
    set loads [chain_loads $net 0]
    set parity [port_parity $net $out_name]
    if {$parity >= 0 && [llength $loads] > 0} {
      chain_failure $chain "[$net getName] after $from reaches $out_name and [llength $loads] scan inputs"
      break
    }
    if {$parity >= 0} {
      incr inversions $parity
      set complete 1
      break
    }
    if {[llength $loads] == 0} {
      set other {}
      foreach name $out_names {
        if {[port_parity $net $name] >= 0} {
          lappend other $name
        }
      }
      if {[llength $other] > 0} {
        chain_failure $chain "ends on [join $other {, }] after $from"
      } else {
        chain_failure $chain "breaks after $from: [$net getName] reaches no scan input and no scan output"
      }
      break
    }
    if {[llength $loads] > 1} {
      chain_failure $chain "forks after $from: [$net getName] reaches [llength $loads] scan inputs"
      break
    }
    lassign [lindex $loads 0] iterm inverted
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $owner $name]} {
      if {[dict get $owner $name] == $chain} {
        chain_failure $chain "loops back to $name after $from"
      } else {
        chain_failure $chain "reaches $name after $from, which is on chain [dict get $owner $name]"
      }
      break
    }
    dict set owner $name $chain
    lappend flops $inst
    incr inversions $inverted
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    } else {
      incr inversions
    }
    set from $name
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {!$complete} {
    if {$net eq "NULL"} {
      chain_failure $chain "breaks after $from: no net"
    }
    continue
  }
  if {[llength $flops] == 0} {
    chain_failure $chain "has no flops"
    continue
  }

  set clocks [lsort -unique [lmap inst $flops {clock_port [[$inst findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    chain_failure $chain "clocked from [llength $clocks] clocks ([join $clocks {, }])"
    continue
  }
  lappend rows [list $chain $in_name $out_name [lindex $clocks 0] [llength $flops] $inversions \
                  [expr {$inversions % 2 ? "yes" : "no"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# every flop with a scan input on a chain
set loose {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $owner [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  incr failures
  puts "FAIL [llength $loose] scan flops on no chain, such as [lindex $loose 0]"
}

if {$failures > 0} {
  utl::error FLW 81 "$failures scan chain faults in $::env(SCAN_LAYOUT), no description written"
}

# written under a temporary name, so that a stopped run leaves no partial file
set path $::env(SCAN_DESCRIPTION)
set file [open $path.new w]
puts $file "# chain scan_in scan_out clock flops inversions inverted first last"
foreach row $rows {
  puts $file [join $row " "]
}
close $file
file rename -force $path.new $path
utl::report "[llength $rows] scan chains, [dict size $owner] flops, written to $path"
