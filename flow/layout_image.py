#!/usr/bin/env python3
"""Draw a GDS as a PNG with KLayout: every layer in its default colour, the whole die in view.

usage: layout_image.py GDS PNG [WIDTH]
"""
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
layout = view.cellview(index).layout()
box = view.cellview(index).cell.dbbox()
if box.empty() or box.width() <= 0:
    sys.exit(f"layout_image: {gds} has an empty top cell")
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout_image: {gds} ({box.width():.3f} x {box.height():.3f} um) drawn to {picture}, {width} x {height} px")
