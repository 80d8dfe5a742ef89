"""Metal2 fill over the pad ring's I/O fillers and corners, added to the final GDS.

The kit's I/O fillers and corners hold no Metal2, yet their LEF views block the whole layer, so the
router's fill leaves some 8 % of the compact die bare and the die falls short of the global Metal2 density
(rule M2.j). The shapes go into a cell of their own, which a second run replaces.

Run as: python3 flow/compact/ring_fill.py GDS BOND_PAD_CLEARANCE
"""
import sys

import klayout.db as db

FILL_CELL = "spearmint_ring_metal2_fill"
WIDTH, HEIGHT = 5.0, 2.0
PITCH_X, PITCH_Y = 6.0, 3.5
SPACE = 0.5
EDGE = 1.0

path = sys.argv[1]
bond_pad_clearance = float(sys.argv[2])
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
um = int(round(1 / layout.dbu))

old = layout.cell(FILL_CELL)
if old is not None:
    layout.delete_cell(old.cell_index())

# area under the fillers and corners
ring = db.Region()
bond_pads = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        ring.insert(instance.bbox())
    elif name == "bondpad_70x70":
        bond_pads.insert(instance.bbox())
if ring.is_empty():
    raise RuntimeError(f"ring_fill: {path} places no I/O filler or corner")
ring.merge()

# kept clear of every Metal2 shape and no-fill mark, the transistor marker and the bond pads' exit length
# (Pad.fR)
layers = [layout.layer(info) for info in layout.layer_infos() if info.layer == 10]
trans = layout.find_layer(26, 0)
metal2 = db.Region()
marker = db.Region()
for polygon in ring.each():
    search = polygon.bbox().enlarged(int(5 * um), int(5 * um))
    for layer in layers:
        metal2.insert(top.begin_shapes_rec_overlapping(layer, search))
    if trans is not None:
        marker.insert(top.begin_shapes_rec_overlapping(trans, search))
blocked = metal2.merged().sized(int(SPACE * um)) + marker.sized(int(1.0 * um)) + \
    bond_pads.sized(int(bond_pad_clearance * um))
free = ring.sized(-int(EDGE * um)) - blocked.merged()

box = free.bbox()
width, height = int(WIDTH * um), int(HEIGHT * um)
candidates = db.Region()
candidates.merged_semantics = False
for y in range(box.bottom, box.top - height + 1, int(PITCH_Y * um)):
    for x in range(box.left, box.right - width + 1, int(PITCH_X * um)):
        candidates.insert(db.Box(x, y, x + width, y + height))
kept = candidates.inside(free)

cell = layout.create_cell(FILL_CELL)
shapes = cell.shapes(layout.layer(10, 22))
for polygon in kept.each():
    shapes.insert(polygon.bbox())
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
layout.write(path)

area = kept.count() * WIDTH * HEIGHT
die = top.dbbox()
print(f"ring_fill: {kept.count()} Metal2 shapes, {area:.0f} um2, "
      f"{100 * area / (die.width() * die.height()):.2f} % of the die")
