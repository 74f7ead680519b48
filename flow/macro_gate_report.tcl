# SRAM clock gates: setup slack of each enable at the slow corner and hold slack at the fast one
lappend auto_path /usr/share/tcltk
package require json

set gates {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set driver [[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gates [[$driver getInst] getName]
  }
}
if {[llength $gates] != $macros} {
  utl::error FLW 33 "SRAM gates: [llength $gates] of $macros SRAM clock pins are driven by a clock gate"
}

foreach {side corner} [list max $lib_corner min $hold_corner] {
  set pins [get_pins [lmap gate $gates {string cat $gate /ENA}]]
  set report [file join [file dirname $::env(FLOW_OUT)] [file tail $::env(FLOW_OUT)]_gates_$side.json]
  report_checks -path_delay $side -to $pins -scenes $corner -group_path_count [llength $gates] \
    -endpoint_path_count 1 -format json > $report
  set channel [open $report]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  set slacks {}
  foreach check $checks {
    set slack [expr {1e12 * [dict get $check slack]}]
    lappend slacks $slack
    utl::report [format "SRAM gate %s %s at %s: %+.1f ps" [dict get $check endpoint] \
      [dict get {max setup min hold} $side] $corner $slack]
  }
  if {[llength $slacks] != [llength $gates]} {
    utl::error FLW 32 "SRAM gates: [llength $slacks] $side paths found for [llength $gates] gates"
  }
  utl::report [format "SRAM gate enables, %d gates, worst %s slack at %s: %+.1f ps" [llength $gates] \
    [dict get {max setup min hold} $side] $corner [tcl::mathfunc::min {*}$slacks]]
}
