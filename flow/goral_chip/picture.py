"""goral_chip layout picture"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a DEF of goral_chip as a small PNG.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=800)
parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="draw only this window of the die (um); default: the whole die")
args = parser.parse_args()

# Read the DEF with the technology and cell LEFs
print(f"Reading {args.def_file}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_special_routes = False
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.add_missing_layers()
view.max_hier()

# Show cell outlines, regions and blockages only
colors = {"OUTLINE": 0x303030, "REGIONS": 0x3080ff, "PLACEMENT_BLK": 0xff6000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name or node.source.split("@")[0].split(" ")[0]
    node.visible = name in colors
    if name in colors:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 5
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
if args.box:
    view.zoom_box(db.DBox(*args.box))
else:
    view.zoom_fit()

# Save the picture
view.save_image(args.png, args.size, args.size)
print(f"Wrote {args.png}")
sys.exit(0)
