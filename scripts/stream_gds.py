"""Stream a routed DEF of kazbek_ed to GDS, with the kit's cell layouts placed as instances."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", type=pathlib.Path)
parser.add_argument("gds_file", type=pathlib.Path)
parser.add_argument("--top", default="kazbek_ed")
parser.add_argument("--platform", type=pathlib.Path,
                    default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
arguments = parser.parse_args()
platform = arguments.platform

# Masters that the DEF places
text = arguments.def_file.read_text()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))

# The layer map and reader options are the platform's. Its LEF paths count from the
# folder of the DEF, so they are given here in full, or the GDS would lose its vias.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [platform / "lef" / "asap7_tech_1x_201209.lef", *sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))]
lef_files += [platform / "lef" / f"{master}.lef" for master in sorted(masters) if (platform / "lef" / f"{master}.lef").exists()]
config.lef_files = [str(path) for path in lef_files]
config.read_lef_with_def = False
# LEF views are drawn even for cells that name a FOREIGN layout; the SRAM macros'
# views are emptied below.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(str(arguments.def_file), options)

# cell layouts of the kit, and of a macro where the platform has one
libraries = sorted((platform / "gds").glob("*.gds")) + sorted((platform / "gds").glob("*.gds.gz"))
library_cells = set()
for path in libraries:
    library = db.Layout()
    library.read(str(path))
    library_cells |= {cell.name for cell in library.each_cell()}

# A cell with a layout in the kit loses its LEF view, which the layout then replaces.
# A macro without one stays an empty black box, as the platform's own flow leaves it:
# its LEF pins drawn as metal would put a signal pin 24 nm from a supply pin of the
# same abstract, under the M4 spacing rule.
for cell in layout.each_cell():
    if cell.name != arguments.top and (cell.name in library_cells or cell.name in masters):
        cell.clear()
for path in libraries:
    layout.read(str(path))

# only what the top cell uses
streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

# The DEF's pins come in on the pin purpose alone: draw them on the metal too.
for info in list(streamed.layer_infos()):
    if info.datatype == 251:
        pins = streamed.layer(info.layer, 251)
        top.shapes(streamed.layer(info.layer, 0)).insert(top.shapes(pins))

black_boxes = sorted(cell.name for cell in streamed.each_cell()
                     if cell.name in masters and cell.name not in library_cells)
empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in black_boxes)
for name in black_boxes:
    print(f"{name}: no layout in the platform, streamed as an empty black box")
if empty:
    print(f"cells without a layout: {' '.join(empty)}", file=sys.stderr)
    sys.exit(1)

streamed.write(str(arguments.gds_file))
print(f"{arguments.gds_file}: {len(masters)} masters, {len(list(streamed.each_cell()))} cells")
