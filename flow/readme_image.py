"""Picture of the routed top for the README, from its final DEF, rendered by KLayout.

usage: readme_image.py TOP_DEF LANE_DEF IMAGE WIDTH LEF...
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, lane_definition, image = sys.argv[1:4]
width = int(sys.argv[4])
lefs = [os.path.abspath(lef) for lef in sys.argv[5:]]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.macro_resolution_mode = 1

source = db.Layout()
source.read(definition, options)
top = source.top_cell()
outline = source.find_layer(db.LayerInfo(1000, 0))
if outline is None:
    sys.exit(f"{definition}: no cell outlines were produced")

# The picture is drawn from a layout of its own, so that blocks, register
# files and standard cells can take colours of their own although the DEF
# reader gives them one outline layer.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {}
for number, name in enumerate(["die", "cells", "lanes", "lane_macros", "macros", "M6", "M7"]):
    layers[name] = picture.layer(db.LayerInfo(number + 1, 0, name))

die = top.bbox_per_layer(outline)
canvas.shapes(layers["die"]).insert(die)

# The top sees each lane as its abstract, so the lane's register files are
# taken from the lane's own DEF and placed with every lane instance.
lane = db.Layout()
lane.read(lane_definition, options)
lane_outline = lane.find_layer(db.LayerInfo(1000, 0))
lane_macros = []
for instance in lane.top_cell().each_inst():
    cell = lane.cell(instance.cell_index)
    if cell.name.startswith("fakeregfile"):
        lane_macros.append(cell.bbox_per_layer(lane_outline).transformed(instance.trans))
if not lane_macros:
    sys.exit(f"{lane_definition}: no register files found")

# Fill, decap and taps cover every free site, so only the logic is drawn.
counts = {"cells": 0, "lanes": 0, "lane_macros": 0, "macros": 0}
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    box = cell.bbox_per_layer(outline).transformed(instance.trans)
    if box.empty():
        continue
    if cell.name == "rxc_lane":
        kind = "lanes"
        for macro in lane_macros:
            canvas.shapes(layers["lane_macros"]).insert(macro.transformed(instance.trans))
            counts["lane_macros"] += 1
    elif cell.name.startswith("fakeregfile"):
        kind = "macros"
    elif re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        continue
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# the top's own wires on M6 and M7, over the lanes and bands
for name in ("M6", "M7"):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name.split(".")[0] == name and not info.name.endswith(("PIN", "LABEL")):
            canvas.shapes(layers[name]).insert(top.shapes(index))
    counts[name] = canvas.shapes(layers[name]).size()
print(", ".join(f"{count} {name}" for name, count in counts.items()))
if not counts["lanes"] or not counts["cells"]:
    sys.exit(f"{definition}: no lanes or no standard cells found")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name
view.max_hier()

# Drawn in this order, each over the last. The lanes are drawn twice, a
# fill under the wires and a frame over them, so that the trunks over the
# lanes stay visible. The lanes' register files lie below M6 and M7 but are
# drawn over them.
styles = [
    ("lanes", 0xe2f0e2, 0xe2f0e2, 0, 0),
    ("M7", 0xeab4cb, 0xeab4cb, 0, 0),
    ("M6", 0x2a62c9, 0x2a62c9, 0, 0),
    ("cells", 0x8c8c8c, 0x8c8c8c, 0, 0),
    ("lanes", 0xffffff, 0x1b6e20, 1, 2),
    ("lane_macros", 0x2f9e9e, 0x145c5c, 0, 1),
    ("macros", 0xf0a030, 0x8a5000, 0, 1),
    ("die", 0xffffff, 0x202020, 1, 1),
]
for name, fill, frame, dither, line in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer = picture.get_info(layers[name]).layer
    node.source_datatype = 0
    node.source_cellview = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)

box = die.to_dtype(picture.dbu)
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image_with_options(image, width, height, 0, 2, 0, db.DBox(), False)
print(f"{image}: {width} x {height} px")
