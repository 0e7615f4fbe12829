#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--macro-def", action="append", default=[], help="a placed block drawn in place of its abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

for path in [args.def_file, *args.lef, *args.macro_def]:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: missing {path}")

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths are taken relative to the DEF, so pass them absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"
blocks = []
for path in args.macro_def:
    block = db.Layout()
    block.read(path, options)
    blocks.append(block)
if blocks:
    config.macro_layouts = blocks
    config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
box = top.dbbox()

# VIEW
# Outlines of the cells and macros, the routing layers from M1 up, and the die.
height = max(1, round(args.width * box.height() / box.width()))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.max_hier()
colors = {"M1": 0xb0b0b0, "M2": 0x4a90d9, "M3": 0x5cb85c, "M4": 0xe0a030, "M5": 0xd9534f,
          "M6": 0x8e44ad, "M7": 0x16a085, "M8": 0x7f8c8d, "M9": 0x34495e, "OUTLINE": 0x9a9a9a}
for layer in layout.layer_infos():
    name = layer.name.split(".")[0] if layer.name else str(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer.name}" if layer.name else f"{layer.layer}/{layer.datatype}"
    properties.source_layer_index = layout.layer(layer)
    base = next((value for key, value in colors.items() if name.startswith(key)), None)
    if base is None:
        continue
    properties.fill_color = base
    properties.frame_color = base
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"layout_picture: {args.out}, {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")
