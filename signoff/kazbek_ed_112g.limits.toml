# Kazbek-ED sign-off limits of the 112 Gb/s speed grade: clk_main at 642.8 ps (72 bits at 112 Gb/s, rounded down), all else as the specification

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 84,000 cells, as a ceiling
cells = 168000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
# every crossing and asynchronous input within one clk_main period
max_delay_ns = 0.6428

# functional mode
[[timing.clock]]
name = ["clk_main"]
modes = ["func"]
period_ns = 0.6428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["clk_main"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# PHY interface, abutting, on clk_main
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# packet interface, on clk_fabric
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# other ports in func (scan data, test and reset pins)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and bin update latency, from the workload run
[[goal]]
figure = "bench_compared_pct"
min = 100

[[goal]]
figure = "bench_bin_update_cycles"
max = 10

# outline fixed at RTL freeze: 5:1 at 62% utilisation, 464.4 x 92.88 um
[[goal]]
figure = "die_area_um2"
max = 43134

# power on the workload, with the clocks of idle SRAMs gated
[[goal]]
figure = "power_mw"
max = 150

# SRAM power for static IR analysis, per instance
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0
fakeram7_256x32 = 1.5
