"""Streams the final DEF to GDS with the layouts of the kit's cells, SRAMs, pads and bond pads, the seal ring
and front-end fill in the top cell.

Run as: klayout -zz -r flow/stream_gds.py -rd design=DEF -rd lefs="..." -rd gds="..." -rd layer_map=MAP
        -rd seal=SEAL.gds -rd output=OUT.gds
"""
import pya

lef_files = lefs.split()  # noqa: F821
cell_gds = gds.split()  # noqa: F821

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = layer_map  # noqa: F821
lefdef.read_lef_with_def = True
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = pya.Layout()
layout.dbu = 0.001
layout.read(design, options)  # noqa: F821
top = layout.top_cell()

# Library cells come in as LEF abstracts, which the real layouts replace.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
library_cells = set()
for path in cell_gds:
    source = pya.Layout()
    source.read(path)
    library_cells.update(cell.name for cell in source.each_cell())
    layout.read(path, merge)

# Every cell that the design places must have a layout of its own, not only a LEF view. Vias and the
# metal fill are cells that the DEF reader makes itself.
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith(f"{top.name}_DEF_") or name in library_cells:
        continue
    missing.add(name)
if missing:
    raise RuntimeError(f"stream_gds: {len(missing)} placed cells have no layout, such as {sorted(missing)[0]}")

# seal ring, whose own top cell sits at the origin of the design
seal_layout = pya.Layout()
seal_layout.read(seal)  # noqa: F821
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# Front-end fill. The database holds the metal fill, and Activ and GatPoly fill go in here in tiles, over
# every place that no cell covers inside the seal ring. A tile holds an Activ filler of 4.0 x 3.4 um and a
# GatPoly filler of 3.4 x 3.4 um, 1.2 um apart, on a pitch of 9.8 x 4.5 um (rules AFil and GFil). The
# cells' own layers come to about 32% Activ and 11% GatPoly over the die, under the 35% and 15% asked.
um = int(round(1 / layout.dbu))
ACTIV_FILL = layout.layer(1, 22)
POLY_FILL = layout.layer(5, 22)
KEEP_OUT = int(1.5 * um)
SEAL_KEEP_OUT = int(6.0 * um)
# A die whose pad ring takes a larger share, with I/O cells that hold Activ but almost no GatPoly, may give
# a tile of its own as two boxes in um, Activ then GatPoly (frontend_fill).
activ_box = (0.0, 0.55, 4.0, 3.95)
poly_box = (5.2, 0.55, 8.6, 3.95)
if "frontend_fill" in globals():
    values = [float(value) for value in frontend_fill.split()]  # noqa: F821
    activ_box, poly_box = tuple(values[:4]), tuple(values[4:])
tile = layout.create_cell("spearmint_frontend_fill")
tile.shapes(ACTIV_FILL).insert(pya.Box(*(int(value * um) for value in activ_box)))
tile.shapes(POLY_FILL).insert(pya.Box(*(int(value * um) for value in poly_box)))
tile_box = pya.Box(0, 0, int(9.8 * um), int(4.5 * um))

# The seal ring's Metal1 ring has one hole, the area inside it. Another of its layers marks the whole die.
# Fill keeps 6 um inside it, more than the 4.9 um that Activ keeps from the seal ring (Seal.b).
seal_region = pya.Region(seal_cell.begin_shapes_rec(layout.layer(8, 0)))
inside = pya.Region()
for polygon in seal_region.merged().each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("stream_gds: the seal ring encloses no area to fill")
occupied = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith(f"{top.name}_DEF_") or instance.cell_index == seal_cell.cell_index():
        continue
    occupied.insert(instance.bbox())
free = inside.sized(-SEAL_KEEP_OUT) - occupied.merged().sized(KEEP_OUT)

# tiles on one grid over the die, each kept where it lies wholly in the free area
box = free.bbox()
candidates = pya.Region()
candidates.merged_semantics = False
for y in range(box.bottom, box.top - tile_box.height() + 1, tile_box.height()):
    for x in range(box.left, box.right - tile_box.width() + 1, tile_box.width()):
        candidates.insert(pya.Box(x, y, x + tile_box.width(), y + tile_box.height()))
kept = candidates.inside(free)
for polygon in kept.each():
    corner = polygon.bbox().p1
    top.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(corner.x, corner.y)))
tiles = kept.count()

# Library cells that the design does not place would stand as further top cells.
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell_index, -1)

layout.write(output)  # noqa: F821
print(f"stream_gds: {output} with top cell {top.name}, {len(cell_gds)} cell libraries, the seal ring and "  # noqa: F821
      f"{tiles} front-end fill tiles")
