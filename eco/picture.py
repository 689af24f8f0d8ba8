# ECO layout picture with the spare groups and delay cells marked
import os
import re

import pya

gds = globals()["layout_gds"]
def_file = globals()["layout_def"]
picture = globals()["picture"]

# Read the new cells' places from the DEF
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
units = 1000.0
marks = {"spare": [], "eco_hold": []}
macros = []

# Macro sizes from their LEF, since some have no layout
sizes = {}
for lef in os.environ["MACRO_LEFS"].split():
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(r"\s*- (spare_\S+|eco_hold_\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
        placed = re.match(r"\s*- \S+ (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if placed and placed.group(1) in sizes:
            macros.append((placed.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units))
        if found:
            kind = "spare" if found.group(1).startswith("spare_") else "eco_hold"
            marks[kind].append((int(found.group(3)) / units, int(found.group(4)) / units))
print(f"picture: {len(marks['spare'])} spare cells, {len(marks['eco_hold'])} delay cells")

# Draw each mark as a square a little larger than a cell
size = {"spare": 1.2, "eco_hold": 0.6}
layers = {"spare": layout.layer(1000, 0), "eco_hold": layout.layer(1001, 0)}
for kind, places in marks.items():
    for x, y in places:
        top.shapes(layers[kind]).insert(pya.DBox(x - 0.2, y - 0.2, x + size[kind], y + size[kind]))

macro_layer = layout.layer(1002, 0)
for name, x, y in macros:
    width, height = sizes[name]
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))

# Show the macros and the marks over a dim view of the cells
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
colors = {(1000, 0): 0xd62728, (1001, 0): 0x1f77b4, (1002, 0): 0xbbbbbb}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    key = (node.source_layer, node.source_datatype)
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 0
    else:
        node.fill_color = 0xdddddd
        node.frame_color = 0xcccccc
        node.dither_pattern = 1
        node.visible = key[0] in (235,)
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(picture, 600, 860)
print(f"picture: {picture}")
