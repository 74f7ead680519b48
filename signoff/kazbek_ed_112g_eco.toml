# Sign-off of the overflow change in the 112 Gb/s speed grade, made on the grade's routed base; the limits are the
# grade's
include = "signoff/kazbek_ed_112g.limits.toml"
design = "$eco/design.json"

# 1,439 ports and two clocks without a common period make the clock audit slow
patience = 4

# the base layout's folder and the change's own folder
[vars]
base = "build/g112/flow"
eco = "build/g112/eco"

[files]
synth = "$eco/synth/kazbek_ed.v"
def = "$eco/layout/eco.def"
gds = "$eco/layout/eco.gds"

# The new registers join clock leaves of the base. The cells listed by name are the ones that the netlist
# change took out of the grade's frozen base (build/g112/eco/layout/eco.removed.txt lists them): six gates
# and one hold buffer.
[frozen]
start = "$base/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "g_lane*.u_lane.u_stop.overflow*",
  "_106156_", "_108276_", "_114054_", "_115175_", "_120267_", "_120269_", "hold42594"
]
reason = "the sticky overflow registers are new sinks of existing leaves; the gates they replace and the repair and hold buffers on rewired nets are removed. Signals stay on M2 to M7, so V7 to M9 carry the power grid alone and must stay as they were"

[[mode]]
name = "func"
sdc = ["constraints/g112/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g112/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$eco/src/rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$eco/src/rtl/macros/fakeram7_256x32.sv"]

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

# link reset handshake between the two sides
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.fabric_link_reset", "u_reset_control.main_link_reset"]
reason = "each side's link-reset level, held for many cycles, into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.fabric_reset"]
reason = "the fabric side's synchronized reset level, which the main side follows through its own synchronizer"

# asynchronous FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_inbound_fifo.write_gray", "u_inbound_fifo.read_gray", "u_outbound_fifo.write_gray", "u_outbound_fifo.read_gray"]
gated_by = ["u_reset_control.main_link_reset", "u_reset_control.fabric_link_reset"]
reason = "Gray-coded FIFO pointers, one bit changing a step, into two-stage synchronizers that each side's link reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_inbound_fifo.g_entry[*].entry", "u_outbound_fifo.g_entry[*].entry"]
to = ["u_inbound_fifo.read_data", "u_outbound_fifo.read_data"]
reason = "FIFO entries, written a full pointer synchronization before the read side's synchronized write pointer lets it load them"

# the macro models stand for the kit's SRAMs and are not part of the design
[[mutants.keep]]
module = "fakeram_256x64"
reason = "simulation model of a kit SRAM macro, with the bench's write trace"

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "simulation model of a kit SRAM macro"

[[mutants.keep]]
module = "fakeram7_256x32"
reason = "simulation model of a kit SRAM macro"

# the change may add or move at most 250 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
