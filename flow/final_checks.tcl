# Final checks of the routed layout: the stage fails on any of them
#
# Expects the extracted parasitics to be loaded. FINAL_CHECK_FAULT names a fault to put in first (sdc,
# unrouted or slack), so that make can show each check failing once.
set final_failures {}
proc final_check {name ok detail} {
  global final_failures
  if {$ok} {
    utl::report "final check $name: passed, $detail"
  } else {
    utl::report "final check $name: FAILED, $detail"
    lappend final_failures $name
  }
}
set fault [flow_env FINAL_CHECK_FAULT ""]
set block [ord::get_db_block]

# unrouted nets: signal nets with two or more pins and no wire
if {$fault eq "unrouted"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
final_check "unrouted nets" [expr {[llength $unrouted] == 0}] "[llength $unrouted] [lrange $unrouted 0 4]"

# router DRC and antennas, from the reports of this stage
proc marker_count {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*bbox = *" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set markers [marker_count $::env(FLOW_OUT).drc.rpt]
final_check "router DRC" [expr {$markers == 0}] "$markers markers"
set antennas [check_antennas]
final_check antennas [expr {$antennas == 0}] "$antennas violations"

# setup and hold on the extracted wires, each corner
if {$fault eq "slack"} {
  set_clock_uncertainty -setup 400.0 [get_clocks clk_main]
}
proc worst_slack_at {corner check} {
  set worst inf
  foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == inf} {
    return -inf
  }
  return $worst
}
foreach corner $stage_corners {
  set setup [worst_slack_at $corner max]
  set hold [worst_slack_at $corner min]
  final_check "slack $corner" [expr {$setup >= 0.0 && $hold >= 0.0}] [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

# each mode's constraints: every object they name exists, and every endpoint is timed
set sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::sdc_checked_$command
  proc $command {args} [format {
    set found [::sdc_checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::sdc_misses "%1$s $args"
    }
    return $found
  } $command]
}
foreach mode {func shift} {
  set mode_sdc [file join $constraints_dir $mode.sdc]
  read_sdc $mode_sdc
  if {$fault eq "sdc"} {
    set_false_path -to [get_cells no_such_register*]
  }
  set_propagated_clock [all_clocks]
  check_setup -unconstrained_endpoints > $::env(FLOW_OUT).$mode.unconstrained.txt
  set file [open $::env(FLOW_OUT).$mode.unconstrained.txt]
  set text [read $file]
  close $file
  set unconstrained 0
  regexp {There are ([0-9]+) unconstrained endpoints} $text -> unconstrained
  final_check "$mode constraints match" [expr {[llength $sdc_misses] == 0}] \
    "[llength $sdc_misses] lists empty [lrange $sdc_misses 0 2]"
  final_check "$mode endpoints constrained" [expr {$unconstrained == 0}] "$unconstrained unconstrained"
  set sdc_misses {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::sdc_checked_$command $command
}

if {[llength $final_failures] > 0} {
  utl::error FLW 70 "final checks failed: [join $final_failures {, }]"
}
