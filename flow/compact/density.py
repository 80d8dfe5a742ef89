"""Density of the front-end and metal layers over the die of a final GDS, drawn and fill shapes together, the
share of the pad ring's Metal2 fill, and the least Metal4 density in 800 um windows.

Run as: python3 flow/compact/density.py GDS [WINDOW_STEP_UM]
"""
import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DATATYPES = (0, 22)
RING_FILL_CELL = "spearmint_ring_metal2_fill"
WINDOW = 800.0

path = sys.argv[1]
step = float(sys.argv[2]) if len(sys.argv) > 2 else 100.0
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
um = 1 / layout.dbu
die = top.dbbox()
die_area = die.width() * die.height()


def region(number, cell=top):
    merged = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            merged += db.Region(cell.begin_shapes_rec(index))
    return merged.merged()


print(f"# written by flow/compact/density.py from {path}")
print(f"die {die.width():.2f} x {die.height():.2f} um")
regions = {}
for name, number in LAYERS.items():
    regions[name] = region(number)
    print(f"{name:8} {100 * regions[name].area() / um ** 2 / die_area:6.2f} %")

ring = layout.cell(RING_FILL_CELL)
if ring is None:
    sys.exit(f"density: {path} has no cell {RING_FILL_CELL}")
ring_area = 0.0
for instance in top.each_inst():
    if instance.cell_index == ring.cell_index():
        ring_area += region(LAYERS["Metal2"], ring).area() / um ** 2
metal2 = round(100 * regions["Metal2"].area() / um ** 2 / die_area, 2)
ring_share = round(100 * ring_area / die_area, 2)
print(f"Metal2 of the ring fill {ring_share:6.2f} %, the rest {metal2 - ring_share:6.2f} %")

least = None
x = die.left
while x + WINDOW <= die.right + 1e-6:
    y = die.bottom
    while y + WINDOW <= die.top + 1e-6:
        box = db.Box(int(round(x * um)), int(round(y * um)), int(round((x + WINDOW) * um)), int(round((y + WINDOW) * um)))
        share = regions["Metal4"].__and__(db.Region(box)).area() / box.area()
        if least is None or share < least[0]:
            least = (share, x, y)
        y += step
    x += step
print(f"Metal4 least {WINDOW:.0f} um window {100 * least[0]:6.2f} % at ({least[1]:.0f}, {least[2]:.0f}) um, "
      f"windows stepped {step:.0f} um")
