# Picture of a layout (LAYOUT_DEF) as a PNG (LAYOUT_PICTURE)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps would cover the cells and signal wires.
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
