# Layout settings of the 112 Gb/s speed grade (clk_main 642.8 ps), read after flow/settings.tcl when FLOW_GRADE
# names this file. Only what differs from the released grade stands here.
