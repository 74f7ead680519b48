# Worst setup slack at SS of the path classes that bind the 112 Gb/s grade, read two ways:
#   PATHS_FROM=flow     the layout flow's own timer on FLOW_IN (a routed .odb) with its parasitics PATHS_SPEF
#   PATHS_FROM=signoff  the sign-off's netlist, parasitics, views and constraints, from the sta.tcl of one of its
#                       timing folders (PATHS_SIGNOFF, such as build/signoff/NAME/timing/func/SS)
# Each class prints one line 'PATH class: slack ps, start -> end'; a class that matches no path fails the script.

set from $::env(PATHS_FROM)
if {$from eq "flow"} {
  set stage_corners SS
  set clock_tree_built 1
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
  read_spef $::env(PATHS_SPEF)
} elseif {$from eq "signoff"} {
  # the inputs that the sign-off's own timing run names in its script
  set file [open [file join $::env(PATHS_SIGNOFF) sta.tcl]]
  set text [read $file]
  close $file
  foreach name {odb spef libs sdc} {
    if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
      puts "FAIL no ::so::$name in [file join $::env(PATHS_SIGNOFF) sta.tcl]"
      exit 1
    }
    eval "set so_$name $value"
  }
  foreach lib $so_libs {
    read_liberty $lib
  }
  read_db $so_odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $so_spef] 1]
  read_spef $so_spef
  sta::set_path_divider /
  set clock_tree_built 1
  foreach sdc $so_sdc {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} else {
  puts "FAIL PATHS_FROM is $from, not flow or signoff"
  exit 1
}

proc cells {pattern} {
  return [get_cells -quiet $pattern]
}

# class name, -from objects (or {} for any) and -to objects
set classes [list \
  "fit divider, job_numerator to shifter" [cells u_fit_engine.job_numerator*] [cells u_fit_engine.u_divider.shifter*] \
  "fit divider, back_state to shifter" [cells u_fit_engine.back_state*] [cells u_fit_engine.u_divider.shifter*] \
  "lane link error counters" {} [cells g_lane*.u_front.u_counters.link_errors*] \
  "contour buffer clock-gate enables" {} [get_pins -quiet g_lane*.u_stop.u_contours.u_clock_gate.*u_icg/ENA] \
  "other SRAM clock-gate enables" {} [get_pins -quiet {g_lane*.u_accumulator.g_bank*u_clock_gate.*u_icg/ENA
    u_fit_engine.u_table.u_clock_gate.*u_icg/ENA u_read_engine.u_buffer.u_clock_gate.*u_icg/ENA}] \
  "PRBS state loop" [cells g_lane*.u_front.u_generator.state*] [cells g_lane*.u_front.u_generator.state*] \
  "bin add, old_count to sum_count" [cells g_lane*.u_accumulator.old_count*] [cells g_lane*.u_accumulator.sum_count*] \
  "dwell sum loop" [cells g_lane*.u_accumulator.dwell_sum*] [cells g_lane*.u_accumulator.dwell_sum*] \
  "admission test, response_data to stage_admitted" [cells u_fit_engine.response_data*] [cells u_fit_engine.stage_admitted*] \
  "accumulator sum_flag" {} [get_pins -quiet g_lane*.u_accumulator.sum_flag*/D] \
]

set failed 0
foreach {name starts ends} $classes {
  if {[llength $ends] == 0 || ($starts ne {} && [llength $starts] == 0)} {
    puts "FAIL $name: no cells match"
    incr failed
    continue
  }
  set options [list -path_delay max -to $ends]
  if {$starts ne {}} {
    lappend options -from $starts
  }
  set paths [find_timing_paths {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL $name: no timed path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  puts [format "PATH %s: %.1f ps, %s -> %s" $name [sta::time_sta_ui [$path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "PATH all: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$failed > 0} {
  exit 1
}
