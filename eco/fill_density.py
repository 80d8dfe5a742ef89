"""Density of Metal1 to Metal3 in the windows that the ECO filled again: before the ECO, after its fill was
cleared and after the new fill, with drawn metal and fill counted together.

Run as: klayout -zz -r eco/fill_density.py -rd before=GDS -rd after=GDS -rd windows=FILE -rd new_fill=FILE
        -rd output=FILE
"""
import pya

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30}
DRAWING = 0
FILL = 22


def metal(layout, number, area):
    region = pya.Region()
    for datatype in (DRAWING, FILL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = pya.RecursiveShapeIterator(layout, layout.top_cell(), index, area, True)
            region += pya.Region(shapes)
    return region & area


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if layout.dbu != 0.001:
        raise RuntimeError(f"fill_density: {path} has a database unit of {layout.dbu} um")
    return layout


window_boxes = []
for line in open(windows):  # noqa: F821
    fields = line.split()
    if len(fields) != 4:
        raise RuntimeError(f"fill_density: can't read window '{line.strip()}'")
    window_boxes.append(pya.Box(*map(int, fields)))
if not window_boxes:
    raise RuntimeError("fill_density: no windows")
area = pya.Region(window_boxes)
area.merge()

added = {name: pya.Region() for name in LAYERS}
for line in open(new_fill):  # noqa: F821
    fields = line.split()
    if len(fields) != 5 or fields[0] not in added:
        raise RuntimeError(f"fill_density: can't read new fill '{line.strip()}'")
    added[fields[0]].insert(pya.Box(*map(int, fields[1:])))

before_layout = read(before)  # noqa: F821
after_layout = read(after)  # noqa: F821
total = area.area()
with open(output, "w") as out:  # noqa: F821
    out.write(f"# {len(window_boxes)} windows, {total / 1e6:.0f} um2; density of drawn metal and fill in them (%)\n")
    out.write("layer before cleared refilled new_fill_shapes\n")
    for name, number in LAYERS.items():
        old = metal(before_layout, number, area).area()
        new = metal(after_layout, number, area)
        refill = added[name] & area
        if (refill - new).area() != 0:
            raise RuntimeError(f"fill_density: new {name} fill is missing from the ECO's GDS")
        cleared = (new - refill).area()
        out.write(f"{name} {100 * old / total:.1f} {100 * cleared / total:.1f} {100 * new.area() / total:.1f} "
                  f"{added[name].count()}\n")
print(open(output).read(), end="")  # noqa: F821
