#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[], help="LEF to read, technology first")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9",
                    help="metal layers to show besides outlines and cells")
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# KLayout reads LEF paths from the DEF's folder
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (237/0)"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS (236/0)"
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    sys.exit(f"{args.def_file}: nothing to draw")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.max_hier()

colors = {"M1": 0x9090ff, "M2": 0xff9090, "M3": 0x90d090, "M4": 0xd0a0ff, "M5": 0xffc060,
          "M6": 0x60c0c0, "M7": 0xc0c040, "M8": 0xff60c0, "M9": 0x808080}
shown = set(args.layers.split(","))
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source_name if hasattr(node, "source_name") else ""
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    label = (info.name if info else "") or name
    metal = label.split(".")[0].split(" ")[0]
    if label.startswith("OUTLINE"):
        node.visible = True
        node.frame_color = 0x303030
        node.fill_color = 0xe8e8e8
        node.dither_pattern = 1
        node.width = 1
    elif label.startswith(("PLACEMENT_BLK", "REGIONS")):
        node.visible = True
        node.frame_color = 0x2060ff
        node.dither_pattern = 1
    elif metal in shown and "PIN" not in label.upper():
        node.visible = True
        node.fill_color = colors.get(metal, 0xa0a0a0)
        node.frame_color = colors.get(metal, 0xa0a0a0)
        node.dither_pattern = 2
    else:
        node.visible = label.upper().endswith("PIN") or "PIN" in label.upper()
    view.set_layer_properties(iterator, node)
    iterator.next()

height = max(200, int(args.width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(args.png_file, args.width, height)
print(f"wrote {args.png_file} ({args.width} x {height})")
