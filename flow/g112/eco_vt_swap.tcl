# Threshold swap of the late change's own cells in the 112 Gb/s grade, after detailed routing
#
# In the grade the change's paths (the carry into sum_flag, the fit engine's admission test) came within a few
# ps of the period, and the frozen base leaves only the change's own cells to work on. Each of them that lies
# on a path with less than eco_setup_margin of setup slack at the slow corner takes the SLVT cell of the same
# function and size. The flavours share their layout, so nothing is placed or routed again; rounds repeat
# until no cell changes. Registers keep their flavour, as their scan twins do.

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set new_cell_names [dict create]
foreach inst $new_cells {
  dict set new_cell_names [$inst getName] $inst
}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $eco_setup_margin -scenes $lib_corner]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [string map {\\ {}} [get_full_name [$pin instance]]]
      if {![dict exists $new_cell_names $name]} {
        continue
      }
      set inst [dict get $new_cell_names $name]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> function]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      utl::report "eco cell $name: $master -> [$faster getName]"
      incr changed
      incr swapped
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::report "eco cells swapped to SLVT: $swapped"
