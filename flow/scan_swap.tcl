# Scan flops in place of the plain ones, shift enable on every scan flop
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet $scan_enable_port]
if {$enable_net eq "NULL"} {
  utl::error FLW 10 "no net on port $scan_enable_port"
}

# DFFHQNxN and SDFHxN share CLK, D and QN. The terminal lists differ, so swapMaster
# refuses them: each flop is remade under its own name with its nets.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match ICG* $master] && ![string match SDF* $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect
utl::report "scan flops swapped in: $swapped"
if {[llength $left] > 0} {
  utl::warn FLW 12 "[llength $left] registers have no scan twin: [lrange $left 0 9]"
}

write_stage
