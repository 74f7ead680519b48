# Kazbek-ED scan shift mode of the 112 Gb/s grade, both clocks at 200 MHz
set main_period 5000.0
set fabric_period 5000.0
# reset and crossing paths: one clk_main period of the functional mode
set crossing_bound 642.8
set test_value 1

# port budgets, from the mean clock arrival
set phy_input_budget 1000.0
set phy_output_budget 1000.0
set packet_budget 1000.0
set main_other_budget 1000.0
set fabric_other_budget 1000.0

source [file join [file dirname [file dirname [file normalize [info script]]]] kazbek_ed.sdc]
