"""goral_chip seal ring and fill"""

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Add the seal ring and the Activ, GatPoly and metal fill to the top cell of a GDS.")
parser.add_argument("--gds", required=True)
parser.add_argument("--sealring", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# Read the routed chip
print(f"Reading {args.gds}", flush=True)
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu

# Copy the seal ring into the top cell
# The ring is drawn as shapes of the top cell itself, because the layout
# must hold exactly the cells of the database.
ring = db.Layout()
ring.read(args.sealring)
ring_top = ring.top_cell()
ring_top.flatten(True)
for index in ring.layer_indexes():
    info = ring.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    for shape in ring_top.shapes(index).each():
        top.shapes(target).insert(shape)
edge_seal = db.Region(top.shapes(layout.layer(*EDGE_SEAL)))
print(f"Seal ring copied, {edge_seal.count()} EdgeSeal shapes", flush=True)

# Find the free area inside the ring
# Every cell outline, grown by the widest fill rule (1.1 um), is kept free
# of front-end fill, so no fill shape lies over a cell's devices.
inside = edge_seal.merged().holes()
outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
margin = int(round(1.1 / dbu))
free = inside - outlines.sized(margin)
for layer in (ACTIV_FILL, GATPOLY_FILL, (1, 0), (5, 0)):
    free -= db.Region(top.shapes(layout.layer(*layer))).sized(margin)
print(f"Free area for fill: {free.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)

# Split the free area between Activ and GatPoly fill
# Bands 20 um tall every 500 um take GatPoly squares, and the rest takes
# Activ squares, 1.1 um away from them. Activ squares alone left the chip
# at 14.99% GatPoly against the kit's 15%, and a tile with both on a 7.0
# x 5.0 um pitch left it at 33.5% Activ against 35%.
die = top.bbox()
bands = db.Region()
for y in range(die.bottom, die.top, int(round(500.0 / dbu))):
    bands.insert(db.Box(die.left, y, die.right, y + int(round(20.0 / dbu))))
poly_free = free & bands
activ_free = free - bands.sized(margin)


# Fill a region with squares drawn in the top cell
# fill_region places a tile cell, and its squares are then copied into the
# top cell itself, since the layout must hold exactly the cells of the
# database.
def fill_squares(region, layer, side, pitch):
    tile = layout.create_cell("goral_fill_tile")
    square = db.Box(0, 0, int(round(side / dbu)), int(round(side / dbu)))
    tile.shapes(layer).insert(square)
    step = int(round(pitch / dbu))
    top.fill_region(region, tile.cell_index(), db.Box(0, 0, step, step), db.Point(0, 0))
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index != tile.cell_index():
            continue
        for transform in instance.cell_inst.each_trans():
            top.shapes(layer).insert(square.transformed(transform))
            count += 1
        instance.delete()
    layout.delete_cell(tile.cell_index())
    return count


# Fill with 4.0 um squares
# Activ squares stand 0.6 um apart and GatPoly squares 0.8 um, within the
# kit's fill widths and spaces.
activ = fill_squares(activ_free, layout.layer(*ACTIV_FILL), 4.0, 4.6)
poly = fill_squares(poly_free, layout.layer(*GATPOLY_FILL), 4.0, 4.8)
print(f"Placed {activ} Activ squares ({activ * 16.0 / 1e6:.3f} mm2) and {poly} GatPoly squares "
      f"({poly * 16.0 / 1e6:.3f} mm2)", flush=True)

# Fill Metal1 over the filler cells
# The kit's metal fill keeps out of the cell rows, and rows of logic with
# filler cells read 19.7 to 24.9% Metal1 in 800 um windows against the
# kit's 25%. Between the rails of each run of filler cells a strip goes,
# 0.6 um from any Metal1 and 1.0 um from any transistor, at least 1.0 um
# wide.
fillers = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("sg13g2_fill_"):
        fillers.insert(instance.bbox())
fillers.merge()


# Read the shapes of the cell rows and the top cell only
# The macros and pads lie outside every row, and reading their insides
# took ten minutes.
def row_shapes(layer):
    shapes = top.begin_shapes_rec_touching(layer, fillers.bbox())
    for name in ("RM_IHPSG13_*", "goral_qe", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad*"):
        shapes.unselect_cells(name)
    return db.Region(shapes)


metal1 = row_shapes(layout.layer(8, 0)) + row_shapes(layout.layer(8, 2))
trans = row_shapes(layout.layer(26, 0))
strips = fillers - metal1.sized(int(round(0.6 / dbu))) - trans.sized(int(round(1.0 / dbu)))
half = int(round(0.5 / dbu))
strips = (strips & inside).sized(-half).sized(half)

# Cut the strips into pieces at most 4.0 um long
# The kit allows Metal1 fill at most 5 um wide, and sign-off read each long
# strip as one wide shape (M1Fil.a2).
cuts = db.Region()
piece = int(round(4.0 / dbu))
step = int(round(4.6 / dbu))
box = strips.bbox()
for x in range(box.left, box.right, step):
    cuts.insert(db.Box(x, box.bottom, x + piece, box.top))
strips = (strips & cuts).sized(-half).sized(half)
top.shapes(layout.layer(8, 22)).insert(strips)
print(f"Metal1 strips over filler cells: {strips.area() * dbu * dbu / 1e6:.3f} mm2", flush=True)

# Fill Metal2 to Metal5 up to a tile density
# The kit's metal fill puts its squares on a fixed grid and misses most of
# the gaps between wires, which left eight 800 um windows over goral_qe
# below the kit's 25%. Pieces cut from those gaps on a 5 um grid bring the
# core part of each 100 um tile to 30% and no further, to stay well inside
# the kit's 60% global maximum.
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TARGET = 0.30
TILE = 100.0
KEEP = 0.6
PITCH = 5.0
GAP = 0.6


# Find the macro outlines, goral_qe's too
def macro_outlines(cell, transform, found):
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith("RM_IHPSG13_"):
            found.insert(instance.bbox().transformed(transform))
        elif child.name == "goral_qe":
            macro_outlines(child, transform * instance.cplx_trans, found)


macros = db.Region()
macro_outlines(top, db.ICplxTrans(), macros)
pads = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads.insert(instance.bbox())
core = inside - (macros + pads).sized(int(round(1.0 / dbu)))
print(f"Core area for metal fill: {core.area() * dbu * dbu / 1e6:.3f} mm2 beside {macros.count()} macros",
      flush=True)

# Lay out the cut grid
# The grid starts at the die corner, as the tiles do, so that no grid cell
# and no piece is split at a tile border.
grid = db.Region()
step = int(round(PITCH / dbu))
side = int(round((PITCH - GAP) / dbu))
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        grid.insert(db.Box(x, y, x + side, y + side))


# Collect the wires of one layer in the core
# Macros and pads are left out, since their outlines block the fill anyway
# and reading their insides is slow.
def core_shapes(layer):
    shapes = top.begin_shapes_rec(layer)
    for name in ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad*"):
        shapes.unselect_cells(name)
    return shapes


# Keep each tile's result
# The processor owns every region it hands over, so a copy is kept.
class TileResults(db.TileOutputReceiver):
    def __init__(self, store):
        self.store = store

    def put(self, ix, iy, tile, value, unit, clip):
        self.store[(ix, iy)] = value.dup() if isinstance(value, db.Region) else value


# Cut the free area of one layer into pieces, tile by tile
# Pieces keep 0.6 um from every wire, pin and earlier fill, as the Metal1
# strips do, and at least 1.0 um wide. Opening a piece can leave two parts
# closer than the kit's 0.42 um fill space, so such pieces are dropped.
def tile_pieces(number):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.frame = die.to_dtype(dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(KEEP + 0.1, KEEP + 0.1)
    for datatype, name in ((0, "wires"), (2, "pins"), (22, "fill"), (23, "nofill")):
        processor.input(name, core_shapes(layout.layer(number, datatype)))
    processor.input("core", core)
    processor.input("grid", grid)
    processor.var("keep", int(round(KEEP / dbu)))
    processor.var("half", int(round(0.5 / dbu)))
    processor.var("space", int(round(0.42 / dbu)))
    processor.var("width", int(round(1.0 / dbu)))
    pieces, areas = {}, {}
    processor.output("pieces_out", TileResults(pieces))
    processor.output("areas_out", TileResults(areas))
    processor.queue("""
        var tile = _tile & _frame;
        var metal = wires + pins + fill;
        var cut = ((core & grid & tile) - metal.sized(keep) - nofill).sized(-half).sized(half);
        var narrow = cut.space_check(space).polygons(1) + cut.width_check(width).polygons(1);
        _output(pieces_out, cut - cut.interacting(narrow));
        _output(areas_out, [(metal.merged & core & tile).area, (core & tile).area]);
    """)
    processor.execute(f"Metal fill on layer {number}")
    return pieces, areas


# Pick pieces evenly until the core part of each tile reaches the target
for metal, number in METALS.items():
    pieces, areas = tile_pieces(number)
    chosen = db.Region()
    short = 0
    for key, cut in pieces.items():
        wire_area, core_area = areas[key]
        need = TARGET * core_area - wire_area
        offered = cut.area()
        if need <= 0 or offered == 0:
            continue
        share = min(1.0, need / offered)
        short += need > offered
        taken = placed = 0.0
        for polygon in sorted(cut.each(), key=lambda p: (p.bbox().bottom, p.bbox().left)):
            taken += polygon.area() * share
            if placed + polygon.area() / 2 <= taken:
                chosen.insert(polygon)
                placed += polygon.area()
    top.shapes(layout.layer(number, 22)).insert(chosen)
    print(f"{metal} pieces: {chosen.count()}, {chosen.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{short} tiles short of {TARGET:.0%}", flush=True)

layout.write(args.out)
print(f"Wrote {args.out} in {time.time() - start:.0f} s", flush=True)
