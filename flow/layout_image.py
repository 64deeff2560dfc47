#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--mark", help="draw instances whose name matches this regular expression in red")
args = parser.parse_args()

# Read the DEF with the platform LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
platform = os.path.abspath(args.platform)
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, f"lef/{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x21")]
for lef in lefs:
    if not os.path.isfile(lef):
        print(f"layout_image: ERROR: missing {lef}", file=sys.stderr)
        sys.exit(1)
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.instance_property_name = "name"
print(f"layout_image: reading {args.def_file}", flush=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()

# Mark the chosen instances on a layer of their own, 1 um larger all round
layout = view.cellview(0).layout()
if args.mark:
    pattern = re.compile(args.mark)
    mark_layer = layout.layer(db.LayerInfo(1000, 0, "MARK"))
    top = layout.top_cell()
    grow = round(1.0 / layout.dbu)
    marked = 0
    for inst in top.each_inst():
        name = inst.property("name")
        if name is not None and pattern.search(str(name).replace("\\", "")):
            top.shapes(mark_layer).insert(inst.bbox().enlarged(grow, grow))
            marked += 1
    view.add_missing_layers()
    print(f"layout_image: marked {marked} instances matching {args.mark}", flush=True)

# Colour the layers that show the floorplan
# Dither pattern 0 is solid, 1 hollow and 5 a sparse stipple.
styles = {
    "MARK": (0xe00000, 0), "OUTLINE": (0x404040, 1), "PLACEMENT_BLK": (0x000000, 5), "M5": (0xe0a040, 5),
    "M6": (0xc04040, 5), "M7": (0x40a040, 5), "M4.PIN": (0x2040c0, 0), "M5.PIN": (0x2040c0, 0), "M1.PIN": (0x90a8d8, 0),
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name in styles
    if node.visible:
        colour, pattern = styles[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()

# Save the picture
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"layout_image: wrote {args.out} ({args.width} x {height})", flush=True)
