# Hold buffers of a layout by endpoint class, and the hold slack of each class without them
#
# HOLD_DB names the database and HOLD_OUT a folder for the path reports. The buffers are the cells named hold*, which the hold repair inserts. Each is
# counted once, for the class of the pin at the end of its chain. With HOLD_STRIP=1 they are then taken
# out and the fast corner is timed on placement parasitics, to show what each class misses without them
# and how much of that is clock skew.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set stage_corners $timing_corners
set clock_tree_built 1
set ::env(FLOW_IN) $::env(HOLD_DB)
source $flow_dir/setup.tcl
hold_constraints
# tcllib, from the system Tcl
lappend auto_path /usr/share/tcltk
package require json

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# the pins that a net feeds past any chain of hold buffers
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[chain_sinks $next]
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# the driver of a net ahead of any chain of hold buffers
proc chain_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {none {}}
  }
  set inst [$driver getInst]
  if {[is_hold_buffer $inst]} {
    return [chain_source [[$inst findITerm A] getNet]]
  }
  # through a port buffer to the port itself
  set input [$inst findITerm A]
  if {[string match input* [$inst getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set port_net [$input getNet]
    foreach bterm [$port_net getBTerms] {
      return [list port [$bterm getName]]
    }
  }
  return [list cell [$inst getName]]
}

proc sink_class {sink source} {
  if {[string match *dbBTerm* $sink]} {
    return "output ports"
  }
  set inst [$sink getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "SRAM inputs"
  }
  set pin [[$sink getMTerm] getName]
  if {$pin eq "SI"} {
    return "scan data inputs"
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {\.u_[a-z_]+\.stage\[} $name]} {
    return "synchronizers"
  }
  # the input registers of the PHY and the packet interface, whose data comes from ports through a gate or two
  if {[string match *u_input_stage.pin_* $name]} {
    return "PHY input registers"
  }
  if {[string match u_inbound_fifo.g_entry*.entry* $name]} {
    return "packet input registers"
  }
  lassign $source kind name
  if {$kind eq "port"} {
    return "other input ports"
  }
  return "register to register"
}

set classes {"scan data inputs" "SRAM inputs" "PHY input registers" "packet input registers" "other input ports"
             "synchronizers" "register to register" "output ports"}
set counts [dict create]
set endpoints [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set endpoints $class {}
}
set hold_names {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  lappend hold_names [$inst getName]
  # the chain head is the buffer whose input is not a hold buffer
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  set source [chain_source $input_net]
  set sinks [chain_sinks [[$inst findITerm Y] getNet]]
  set class [sink_class [lindex $sinks 0] $source]
  foreach sink $sinks {
    if {![string match *dbBTerm* $sink]} {
      dict lappend endpoints $class "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
  }
  set chain_head([$inst getName]) $class
}

# each buffer is counted for the class of its chain head
proc head_of {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return [$inst getName]
}
foreach name $hold_names {
  set head [head_of [$block findInst $name]]
  set class $chain_head($head)
  dict incr counts $class
}

set total 0
utl::report [format "%-22s %8s %10s" class buffers endpoints]
foreach class $classes {
  set unique [lsort -unique [dict get $endpoints $class]]
  dict set endpoints $class $unique
  utl::report [format "%-22s %8d %10d" $class [dict get $counts $class] [llength $unique]]
  incr total [dict get $counts $class]
}
utl::report [format "%-22s %8d" total $total]

if {![info exists ::env(HOLD_STRIP)] || $::env(HOLD_STRIP) ne "1"} {
  exit 0
}

# the fast corner without the hold buffers
remove_buffers {*}$hold_names
estimate_parasitics -placement
utl::report "hold at $hold_corner without the hold buffers, placement parasitics"
utl::report [format "%-22s %9s %9s %9s %9s %9s" class endpoints failing worst skew hold]
foreach class $classes {
  set pins {}
  foreach name [dict get $endpoints $class] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set report [file join [flow_env HOLD_OUT .] "hold_[string map {{ } _} $class].json"]
  report_checks -path_delay min -to $pins -scenes $hold_corner -group_path_count [llength $pins] \
    -endpoint_path_count 1 -format json > $report
  set channel [open $report]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  set failing 0
  set worst inf
  set skew_sum 0.0
  set hold_sum 0.0
  set counted 0
  # the reports give seconds
  foreach check $checks {
    set slack [expr {1e12 * [dict get $check slack]}]
    if {$slack < $hold_margin} {
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
    # a port path starts at its external delay, which follows the registers' mean clock arrival
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
      set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
    } else {
      set launch [dict get [lindex [dict get $check source_path] 0] arrival]
    }
    set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    set skew_sum [expr {$skew_sum + 1e12 * ($capture - $launch)}]
    set hold_sum [expr {$hold_sum - 1e12 * [dict get $check margin]}]
    incr counted
  }
  if {$counted > 0} {
    utl::report [format "%-22s %9d %9d %9.1f %9.1f %9.1f" $class [llength $pins] $failing $worst \
                   [expr {$skew_sum / $counted}] [expr {$hold_sum / $counted}]]
  }
}
