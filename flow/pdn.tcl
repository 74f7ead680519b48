# Supply grid: rails on M1 and M2, straps on M5 to M9, block pins on M8 and M9
source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The pins of the north and south edges come down on M5 and M7, and an M6
# strap under them leaves the router no room for their vias. So the M6
# offset is chosen to keep a clear band at both edges, the widest the outline allows.
set die [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
dict with m6_strap {
  set pair [expr {2 * $width + $spacing}]
  set best_margin -1.0
  for {set start $pin_clearance} {$start <= $pitch - $pair} {set start [expr {$start + 0.064}]} {
    set below_top [expr {fmod($height - $pin_clearance - $start, $pitch)}]
    set margin [expr {min($below_top - $pair, $pitch - $pin_clearance - $below_top)}]
    if {$margin > $best_margin} {
      set best_margin $margin
      set offset $start
    }
  }
  if {$best_margin < 0} {
    utl::warn FLW 30 "no M6 strap offset keeps $pin_clearance um clear at the north edge"
  }
  utl::report [format "M6 straps from %.3f um" $offset]
}
set m6_strap [dict replace $m6_strap offset $offset]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays within the kit's V6 and V8 spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4 reach the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage
