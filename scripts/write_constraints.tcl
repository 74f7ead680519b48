# Stand-alone constraints of one mode (CONSTRAINTS_MODE) for the routed block (VIEW_LAYOUT, VIEW_SPEF), as CONSTRAINTS_OUT
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set mode $::env(CONSTRAINTS_MODE)
set corners {SS TT FF}
set_thread_count $thread_count

# views
# The reference pins must suit every corner, so all three are loaded here.
define_corners {*}$corners
set vt_names {L LVT R RVT SL SLVT}
foreach corner $corners {
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)

# the mode's own constraints behind the tree
set clock_tree_built 1
set mode_file [file join $constraints_dir $mode.sdc]
set body_file [file join $repo_dir constraints kazbek_ed.sdc]
read_sdc $mode_file
set_propagated_clock [all_clocks]

# reference pin and mean arrival of each clock
set references {}
foreach clock {clk_main clk_fabric} {
  set pin [lindex [at_mean_arrival $clock] 3]
  set means {}
  foreach corner $corners {
    lappend means "$corner [format %.1f [mean_clock_arrival $clock $corner]]"
  }
  dict set references $clock [list [get_full_name $pin] [join $means ", "]]
  utl::report "$clock: reference pin [get_full_name $pin], mean arrival [join $means ", "] ps"
}

# The registers on the paths of the PHY ports, found through the cells between them and the ports; clock
# gates and macros end a search. The top times the PHY interface against their clock arrival.
proc phy_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^phy_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net forward
    foreach iterm [$net getITerms] {
      if {!($forward ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend nets [list [$other getNet] $forward]
          }
        }
      }
    }
  }
  return $found
}
set phy [phy_registers]
set sinks [::clock_arrival::sinks clk_main]
set phy_means {}
foreach corner $corners {
  set total 0.0
  set count 0
  dict for {pin time} [dict get $sinks $corner] {
    if {[dict exists $phy [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0 || $count != [dict size $phy]} {
    utl::error FLW 90 "$count of [dict size $phy] PHY registers have a clk_main arrival at $corner"
  }
  lappend phy_means "$corner [format %.1f [expr {$total / $count}]]"
}
set phy_line "clk_main mean arrival at the [dict size $phy] PHY registers: [join $phy_means ", "] ps"
utl::report $phy_line

proc read_lines {name} {
  set file [open $name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# mode settings as numbers
set values [interp create -safe]
set out [open $::env(CONSTRAINTS_OUT) w]
foreach line [read_lines $mode_file] {
  if {[regexp {^source .*kazbek_ed\.sdc} $line]} {
    break
  }
  if {[regexp {^# Kazbek-ED (.*)$} $line -> title]} {
    puts $out "# Kazbek-ED $title, routed block, for use without other files"
    continue
  }
  if {[regexp {^set (\w+) \[expr \{(.*)\}\]$} $line -> name formula]} {
    puts $out "# $name = [string map {$ {}} $formula]"
    puts $out "set $name [format %.6g [$values eval $line]]"
    continue
  }
  if {[regexp {^set \w+ } $line]} {
    $values eval $line
  }
  puts $out $line
}
interp delete $values

# shared body, with the reference pins in place of the sign-off helper
set body [lrange [read_lines $body_file] 1 end]
while {[lindex $body 0] eq ""} {
  set body [lrange $body 1 end]
}
foreach line $body {
  if {[regexp {^source /opt/signoff/} $line]} {
    puts $out "# Port budgets count from the mean clock arrival at the registers of each clock. The reference pin is"
    puts $out "# the register nearest that mean at SS, TT and FF on the routed layout, as found by at_mean_arrival."
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    lassign [dict get $references $clock] pin means
    puts $out "# $clock mean arrival: $means ps"
    if {$clock eq "clk_main"} {
      puts $out "# $phy_line"
    }
    puts $out "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  puts $out $line
}

puts $out ""
puts $out "# clocks of the routed block"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
