# Cell models from the kit's Liberty functions: yosys -c, with CELL_LIBERTY_DIR and CELL_MODELS (a .sv file) set
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [glob $::env(CELL_LIBERTY_DIR)/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}

foreach library $libraries {
  yosys read_liberty -ignore_miss_func -ignore_miss_dir $library
}
yosys write_verilog -noattr $::env(CELL_MODELS)

# Clock gates
# read_liberty leaves out the integrated clock gates, whose statetable it cannot read, so each
# gate gets a latch model of its own, on the pins that its clock_gate attributes name.
proc read_text {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  return $text
}

set models [open $::env(CELL_MODELS) a]
foreach library $libraries {
  foreach body [lrange [split [string map {"cell (" \x01} [read_text $library]] \x01] 1 end] {
    if {![regexp {clock_gating_integrated_cell\s*:\s*"?latch_posedge_precontrol} $body]} {
      continue
    }
    regexp {^\s*"?(\w+)} $body -> name
    foreach group [lrange [split [string map {"pin (" \x01} $body] \x01] 1 end] {
      if {[regexp {^\s*"?(\w+)} $group -> pin_name] && [regexp {clock_gate_(\w+)_pin\s*:\s*true} $group -> role]} {
        set pin($role) $pin_name
      }
    }
    puts $models "\nmodule ${name}($pin(clock), $pin(enable), $pin(test), $pin(out));"
    puts $models "  input logic $pin(clock), $pin(enable), $pin(test);"
    puts $models "  output logic $pin(out);"
    puts $models "  logic enabled;"
    puts $models "  always_latch if (!$pin(clock)) enabled = $pin(enable) | $pin(test);"
    puts $models "  assign $pin(out) = $pin(clock) & enabled;"
    puts $models "endmodule"
  }
}
close $models
