# Kazbek-ED functional mode of the 112 Gb/s grade, clk_main at 642.8 ps; the PHY and packet budgets are
# the released grade's, in ps
set main_period 642.8
set fabric_period 1250.0
# reset and crossing paths: one clk_main period of the functional mode
set crossing_bound 642.8
set test_value 0

# port budgets, from the mean clock arrival
set phy_input_budget 240.0
set phy_output_budget 270.0
set packet_budget 625.0
set main_other_budget [expr {0.4 * $main_period}]
set fabric_other_budget [expr {0.4 * $fabric_period}]

source [file join [file dirname [file dirname [file normalize [info script]]]] kazbek_ed.sdc]
