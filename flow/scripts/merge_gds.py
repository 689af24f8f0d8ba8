# GDS merge of the routed DEF with the kit's cell layouts
import os
import re
import sys

import pya

def_file = globals()["layout_def"]
out_file = globals()["gds_out"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()
empty_allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# Read the DEF with the kit's layer map, taking each cell from its GDS and never from its LEF
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)

# Check that only the macros without a layout stay empty
top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.child_cells() == 0 and cell.bbox().empty():
        if not empty_allowed.match(cell.name):
            missing.append(cell.name)
        else:
            print(f"gds: {cell.name} has no layout, kept as an empty cell")
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file} with {layout.cells()} cells")
