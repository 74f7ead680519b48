# Layout settings of the 112 Gb/s speed grade (clk_main 642.8 ps), read after flow/settings.tcl when FLOW_GRADE
# names this file. Only what differs from the released grade stands here.

# Clock tree, after the lane trim: early lanes get a buffer ahead of their front gate, one of these cells;
# then leaf buffers more than leaf_trim_margin (ps) ahead of the median leaf at SS are made smaller, a size a
# round; then the root buffer becomes root_buffer_cell.
set clock_steps [list [file join $flow_dir g112 lane_clock_delay.tcl] [file join $flow_dir g112 clock_leaf_trim.tcl] \
  [file join $flow_dir g112 root_delay.tcl]]
set lane_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_trim_margin 8.0
set leaf_trim_rounds 4
set root_buffer_cell BUFx16f_ASAP7_75t_R

# late change: its own cells on paths with less setup slack than this (ps) at SS take SLVT after routing
set eco_steps [list [file join $flow_dir g112 eco_vt_swap.tcl]]
set eco_setup_margin 25.0
