# Sign-off configuration of kazbek_ed; the limits come from the specification
include = "signoff/kazbek_ed.limits.toml"
design = "design.json"

# 1,439 ports and two clocks without a common period make the clock audit slow
patience = 4

# the layout's folder; a trial elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/synth/kazbek_ed.v"
def = "$layout/finish.def"
gds = "$layout/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
