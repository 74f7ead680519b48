# Sign-off configuration of kazbek_ed in the 112 Gb/s speed grade (clk_main 642.8 ps): the base RTL laid out again
# at the grade's period, in the released outline with the released pins; the limits come from the specification
include = "signoff/kazbek_ed_112g.limits.toml"
design = "design_112g.json"

# 1,439 ports and two clocks without a common period make the clock audit slow
patience = 4

# the layout's folder; a trial elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/g112/flow"
released = "build/flow"

[files]
synth = "build/g112/synth/kazbek_ed.v"
def = "$layout/finish.def"
gds = "$layout/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/g112/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g112/shift.sdc"]

# The grade is a drop-in for the released block: its ports, pins, pin order and outline are those of the
# released grade's routed base.
[frozen]
start = "$released/finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the analyzer's top places either grade in the same slot with the same PHY and host block"

# macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# scan is stitched after placement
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
