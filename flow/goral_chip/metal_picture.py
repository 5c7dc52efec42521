"""Picture of chosen GDS layers of goral_chip in a window of the die"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw some layers of a GDS in a window as a small PNG.")
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=600)
parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                    help="window of the die (um)")
parser.add_argument("--layer", action="append", metavar="LAYER/DATATYPE:RRGGBB",
                    help="a layer to show and its colour; default TopMetal1 (126/0) blue, TopMetal2 (134/0) red")
args = parser.parse_args()
shown = {}
for entry in args.layer or ["126/0:3080ff", "134/0:e03020"]:
    layer, color = entry.split(":")
    shown[tuple(int(part) for part in layer.split("/"))] = int(color, 16)

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info else None
    node.visible = key in shown
    if key in shown:
        node.fill_color = shown[key]
        node.frame_color = shown[key]
        node.dither_pattern = 5
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(db.DBox(*args.box))
view.save_image(args.png, args.size, args.size)
print(f"Wrote {args.png}")
sys.exit(0)
