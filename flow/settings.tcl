# Stages floorplan, pdn, scan_swap, place, cts, route, finish: each reads $FLOW_IN (netlist, then the last .odb) and writes $FLOW_OUT.odb and .def

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# paths
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
# Each speed grade has its own mode constraints (FLOW_CONSTRAINTS names their folder) and may have settings of
# its own (FLOW_GRADE names that file, which is read last); the released grade uses neither.
set constraints_dir [flow_env FLOW_CONSTRAINTS [file join $repo_dir constraints]]
set sdc_file [flow_env SDC_FILE [file join $constraints_dir func.sdc]]
set hook_dir [file join $repo_dir tools hooks]
set thread_count [flow_env FLOW_THREADS 4]

# views, slow corner
set vt_flavours [flow_env FLOW_VT {L R SL}]
set lib_corner SS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# floorplan
set lanes 8
set aspect_ratio 5.0
set target_utilisation 0.62
# Frozen with the RTL: the exact 5:1 outline nearest 62% for the netlist of the freeze with its scan flops.
# The stage still derives the outline and warns when the netlist has moved away from it.
set frozen_outline {464.400 92.880}
set middle_width 60.0
set channel_width 12.0
set macro_halo 2.0
set row_height 0.270
set site_width 0.054
# Outline steps that keep rows, sites and the M4 and M5 tracks in step at the edges
set outline_step_x 0.432
set outline_step_y 2.160

# pins
set pin_layers {M5 M7}
set pin_depth 0.200

# routing
# Signals stay within M1 to M7. Router wires on M1 next to the cells' M1 pins left spacing markers that
# neither the router's mender nor a moved cell cleared, so M1 is kept for the pins, as the platform does.
set signal_layers M2-M7
set clock_layers M4-M7

# taps: the kit allows 30 um from a tap along each well
set tap_distance 25

# grid
set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 2.700 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set pin_clearance 1.0
set m7_strap {width 0.288 spacing 0.096 pitch 10.800 offset 2.700}
set m8_strap {width 1.600 spacing 1.600 pitch 21.600 offset 5.400}
set m9_strap {width 1.600 spacing 1.600 pitch 21.600 offset 5.400}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_enable_port scan_en
set scan_strip_width 5.0
set scan_enable_leaf_loads 32
set scan_enable_branch_loads 16
# Enable tree groups wider than this (um) are split further, and its trunk from the port gets a buffer at
# least this often, so the slowest tree net stays near half of the kit's 320 ps slew limit.
set scan_enable_span 120.0
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L

# placement
set place_density 0.68
set place_seed [flow_env FLOW_SEED 1]
set place_repair_timing 1

# clock tree
# Trees are built and repaired with the slow and the fast views, the fast one for hold.
set hold_corner FF
set timing_corners [list $lib_corner $hold_corner]
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# The kit's clock-pin limit is 60 ps at the typical corner. Routed leaves came out up to 15 ps
# slower than the tree's estimate, so it aims lower, at the slow corner.
set clock_max_slew 45.0
set clock_max_skew 25.0
# Longest wire between two cells of the tree (um). Left free, the builder drew trunk wires of up to 144 um
# between buffers, with 55 to 65 ps stages at SS, and the latency rose to 400-420 ps.
set clock_buffer_distance 100
set macro_clock_pin clk
# The SRAMs' clock buffers are fed from the tree net this many levels above the one the tree builder chose.
set macro_clock_lift 1
# A gated SRAM's clock gate is fed one level higher still, because the gate's own delay is about 30 ps at
# FF and 65 ps at SS longer than that of the leaf buffer it replaced.
set macro_gate_lift 2
# A branch point of at least this many tree cells spread over this span (um) is split in two by x.
set clock_split_fanout 10
set clock_split_span 100
# Subtrees of at least this many registers, down to this depth, that arrive a step (ps) or more ahead of the
# latest subtree at the aim depth (the leaf buffers' depth) get up to this many more buffers, each ending at
# most the tolerance (ps) past the aim.
set clock_balance_registers 50
set clock_balance_depth 7
set clock_balance_aim_depth 5
set clock_balance_step 8.0
set clock_balance_tolerance 3.0
set clock_balance_stages 3
set clock_balance_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The lanes' PHY input registers are trimmed to this spread (ps) of their mean clock arrivals, at the slow corner.
set lane_trim_tolerance 2.0
# The branches behind a lane's front gate are kept within this spread (ps) of each other by the trim.
set lane_branch_spread 8.0
# A lane later than the earliest by more than this (ps) has its front gate fed one tree level higher first.
# After the balance the lanes lie within 15 ps, and a lift makes a lane 35 to 55 ps earlier, which the trim
# then cannot take back, so only a lane a whole stage behind is lifted.
set lane_lift_margin 20.0
# Clock-tree steps of a speed grade's own, run after the lane trim; the grade's settings name them.
set clock_steps {}
# Steps of the late change of a speed grade's own, run after its detailed routing
set eco_steps {}

# repair behind the tree
set setup_margin 10.0
set hold_margin 10.0

# routing
# Extracted wires took 25 to 30 ps more than the global routes on the paths into the SRAMs.
set route_setup_margin 30.0
# Detailed routing starts only from global routes with timing this close to met.
set route_setup_floor -15.0
set route_hold_floor -5.0


# finish
# The rows mix three threshold flavours, each with fill of its own.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# the speed grade's own settings
set grade_settings [flow_env FLOW_GRADE ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
