import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef")
    for threshold in ("L", "R", "SL")
]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (999/0)"
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()
outline = placed.find_layer(999, 0)

# a flat picture: each cell as a box coloured by kind, then the straps and pins
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell(top.name)
kinds = [
    ("logic", (), 0xa8d8a8),
    ("buffers", ("BUF", "INV", "HB"), 0xf0a030),
    ("flops", ("SDFH",), 0x4060e0),
    ("clock gates", ("ICG",), 0xe020e0),
    ("taps", ("TAPCELL",), 0x707070),
]
layers = {kind: picture_layout.layer(1000 + index, 0, kind) for index, (kind, _, _) in enumerate(kinds)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = next((kind for kind, prefixes, _ in kinds if name.startswith(prefixes or ("\0",))), "logic")
    canvas.shapes(layers[kind]).insert(instance.bbox(outline).enlarged(-2, -2))
wires = [("M3 (16/0)", 0x8080b0), ("M5 (20/0)", 0xc03030), ("M5.PIN (20/2)", 0x202020)]
for name, _ in wires:
    source = next(index for index in placed.layer_indexes() if str(placed.get_info(index)) == name)
    target = picture_layout.layer(placed.get_info(source))
    layers[name] = target
    canvas.shapes(target).insert(top.shapes(source))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
for name, colour in [(kind, colour) for kind, _, colour in kinds] + wires:
    info = picture_layout.get_info(layers[name])
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1220)
