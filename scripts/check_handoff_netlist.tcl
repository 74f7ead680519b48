# Routed netlist of the hand-off (HANDOFF_DIR) with its SS parasitics and the constraints of CHECK_MODE
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)

set vt_names {L LVT R RVT SL SLVT}
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $handoff_dir/kazbek_ed.v
link_design kazbek_ed

read_sdc $handoff_dir/kazbek_ed_$::env(CHECK_MODE).sdc
# CHECK_WITHOUT_SPEF=1 leaves the parasitics out, so that drivers with loads go unannotated and the check fails.
if {![info exists ::env(CHECK_WITHOUT_SPEF)] || $::env(CHECK_WITHOUT_SPEF) ne "1"} {
  read_spef $handoff_dir/kazbek_ed_SS.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

# A driver without parasitics is accepted only when nothing loads it: no input pin and no output port on its net.
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {![info exists count] || $count != [llength $unannotated]} {
  puts "FAIL unannotated drivers: the report's list could not be read"
  exit 1
}
set loaded {}
foreach name $unannotated {
  # a driver is a cell's output pin or an input port
  # a driver is a cell's output pin or an input port, whose net has the port's name
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    # an unconnected pin reads as the net NULL
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL unannotated drivers: no pin or port $name"
    exit 1
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend loaded "$name ($loads loads)"
  }
}
if {[llength $loaded] > 0} {
  puts "FAIL unannotated drivers: [llength $loaded] of $count have loads, first [lrange $loaded 0 4]"
  exit 1
}
puts "unannotated drivers: $count, none with a load"
report_worst_slack -max
report_worst_slack -min
report_tns
