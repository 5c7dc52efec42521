"""goral_chip clock structure picture"""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw goral_chip's clock trunk and early lines over its macros and pads.")
parser.add_argument("--lines", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=600)
args = parser.parse_args()

# Read the boxes and lines
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
layers = {}
colors = {"box": 0x404040, "clk_core_pad": 0xd00000, "clock_trunk": 0xd00000, "clock_root": 0xd00000,
          "clock_tap": 0x0060ff, "clock_gate_net": 0x00a000, "clock_gate_copy_net": 0xff8000}
for index, name in enumerate(colors):
    layers[name] = layout.layer(index + 1, 0)
with open(args.lines) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "box":
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            top.shapes(layers["box"]).insert(db.DBox(x0, y0, x1, y1))
        elif fields[0] == "line":
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            width = 12.0 if fields[1] in ("clk_core_pad", "clock_trunk", "clock_root") else 6.0
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], width)
            top.shapes(layers[fields[1]]).insert(path)

# Draw the picture
view = lay.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = [key for key, layer in layers.items() if layout.get_info(layer).layer == properties.source_layer]
    if name:
        properties.fill_color = colors[name[0]]
        properties.frame_color = colors[name[0]]
        properties.dither_pattern = 1 if name[0] == "box" else 0
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
print(f"Wrote {args.png}")
