#!/usr/bin/env python3
"""Draw the boxes written by images.tcl, and the overflow of a global-route congestion report
when one is given, into a PNG with KLayout."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x808080, "blockage": 0xff4040, "tile": 0x4080ff, "sram": 0x40c040,
           "cell": 0xffc000, "tap": 0xa0a0a0, "pin": 0xff00ff, "congestion": 0xd00000}
FILLED = {"cell", "tap", "pin", "congestion"}
MARKER = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")

boxes_path, image_path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("red_top")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
if len(sys.argv) > 3:
    with open(sys.argv[3]) as report:
        for line in report:
            found = MARKER.search(line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in found.groups())
                top.shapes(layers["congestion"]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in FILLED else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_path, 1400, 1660)
