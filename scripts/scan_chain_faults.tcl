# A copy of a layout with one scan chain fault: SCAN_LAYOUT in, SCAN_FAULT (break, fork, swap, unconnected), SCAN_FAULT_OUT
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] scan_chain_walk.tcl]

proc chain_flops {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength [set loads [chain_loads $net 0]]] == 1} {
    set inst [[lindex $loads 0 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

switch $::env(SCAN_FAULT) {
  break {
    [[lindex [chain_flops 3] 500] findITerm SI] disconnect
  }
  fork {
    set scan_input [[lindex [chain_flops 7] 100] findITerm SI]
    reconnect $scan_input [[[lindex [chain_flops 6] 200] findITerm QN] getNet]
  }
  swap {
    set first [$block findBTerm "scan_out\[1\]"]
    set second [$block findBTerm "scan_out\[2\]"]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  unconnected {
    [$block findBTerm "scan_in\[4\]"] disconnect
  }
  default {
    utl::error FLW 82 "unknown scan chain fault $::env(SCAN_FAULT)"
  }
}
write_db $::env(SCAN_FAULT_OUT)
