# Sign-off of the overflow change, made on the routed base; the limits are the base's
include = "signoff/kazbek_ed.limits.toml"
design = "design.json"

# the base layout's folder and the change's own folder
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/kazbek_ed.v"
def = "$eco/layout/eco.def"
gds = "$eco/layout/eco.gds"

# The new registers join clock leaves of the base, and the cells listed by name are the ones that the
# netlist change took out on the base layout of build/route/final; another base gives other names.
[frozen]
start = "$base/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "g_lane*.u_lane.u_stop.overflow*",
  "_127911_", "_127917_", "_127931_", "_127940_", "_127951_", "_127961_", "_127967_",
  "remap13587", "hold32061", "hold35264",
]
reason = "the sticky overflow registers are new sinks of existing leaves; the gates they replace and two hold buffers on rewired nets are removed"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains"

# the change may add or move at most 250 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
