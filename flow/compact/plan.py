#!/usr/bin/env python3
"""Die, core, pad ring and macro places of the compact die, from the pad ring and the netlist's macros."""
import json
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import floorplan as base  # noqa: E402

snap = base.snap
SITE_WIDTH = base.SITE_WIDTH
ROW_HEIGHT = base.ROW_HEIGHT
PINOUT = base.PINOUT
SUPPLY_MASTERS = base.SUPPLY_MASTERS
ROLES = base.ROLES
expand = base.expand
macro_index = base.macro_index

# Pad ring. The kit's VDD and IOVDD pads break its contact and TopVia2 spacing rules (Cnt.b, TV2.b) where
# they abut another pad, so a supply pad never abuts another pad, and the narrowest I/O filler stands
# between them. A pad may abut a corner.
PAD_WIDTH = base.PAD_WIDTH
CORNER = base.CORNER
RING_OFFSET = base.RING_OFFSET
CORE_TO_PADS = base.CORE_TO_PADS
SUPPLY_GAP = base.SUPPLY_GAP

# Keep-outs. A macro has all its pins on one long edge, and rows end the wide halo away from its long
# edges and the narrow one from its ends. Back-to-back macros leave a gap of two rows, which holds no
# cell, and a channel between two pin edges holds at least 40 um of cells.
PIN_HALO = 40.0
HALO = 10.0
BACK_GAP = 2 * ROW_HEIGHT
CHANNEL = 2 * PIN_HALO + 40.0
NORTH_STRIP = 130.0
SOUTH_STRIP = 160.0
PAD_CLEARANCE = 20.0

# Macro columns from the north. The lane buffers and output banks stand in the east column, so that a hit
# moves west to east from the receivers to the output pads. R0 has its pins down and MX up, so each R0
# and MX pair there faces the channel between them. The east column starts at the north core edge, where
# the first lane buffer turns its back, and the north signal pads stand west of it. The edge buffers
# stand back to back in pairs at the north and south ends of the west column, so that each faces an
# open stretch of logic: two the middle of the core and one each the north and south strips.
EAST_COLUMN = [("lane", 0, "R0"), ("lane", 1, "MX"), ("lane", 2, "R0"), ("lane", 3, "MX"),
               ("bank", 0, "R0"), ("bank", 1, "MX")]
WEST_NORTH = [("edge", 0, "MX"), ("edge", 1, "R0")]
WEST_SOUTH = [("edge", 2, "MX"), ("edge", 3, "R0")]


def gaps_needed(row):
    """Room before each pad and after the last: a filler between two pads when either is a supply pad."""
    supply = [slot in SUPPLY_MASTERS for slot, _ in row]
    return [0.0] + [SUPPLY_GAP if a or b else 0.0 for a, b in zip(supply, supply[1:])] + [0.0]


def side_length_needed(row):
    return len(row) * PAD_WIDTH + sum(gaps_needed(row))


def place_side(row, start, length):
    """Pad positions in a stretch of a side: packed with their fillers where the pads fill it, spread at
    an even pitch where they leave room."""
    gaps = gaps_needed(row)
    if length - side_length_needed(row) < 1.0:
        positions = []
        position = start + gaps[0]
        for i, (slot, name) in enumerate(row):
            positions.append((slot, name, int(round(position))))
            position += PAD_WIDTH + gaps[i + 1]
        return positions
    pitch = length / len(row)
    return [(slot, name, math.floor(start + pitch * (i + 0.5) - PAD_WIDTH / 2 + 1e-6))
            for i, (slot, name) in enumerate(row)]


def stack(top, slots, heights, gap_between):
    """Bottoms of a column's macros from its top edge down, on the row grid of the core."""
    places = []
    for i, (role, index, orient) in enumerate(slots):
        bottom = snap(top - heights[role], ROW_HEIGHT)
        places.append((role, index, orient, bottom))
        if i + 1 < len(slots):
            top = bottom - gap_between(orient, slots[i + 1][2])
    return places


def main():
    needs = json.load(open(sys.argv[1]))
    macros = needs["macros"]
    macro_area = sum(m["width"] * m["height"] for m in macros)
    cell_area = needs["cell_area"]

    # die from the fullest side of the pad ring, core inside the core ring
    rows = base.assign_pads(needs["pads"])
    span = math.ceil(max(side_length_needed(r) for r in rows.values()))
    die = span + 2 * (RING_OFFSET + CORNER)
    inner = RING_OFFSET + CORNER
    # The core keeps the whole core ring's room on every side, so it starts on the first site and row
    # inside that room and ends on the last.
    low = inner + CORE_TO_PADS
    high = die - low
    core_x = snap(low, SITE_WIDTH, up=True)
    core_y = snap(low, ROW_HEIGHT, up=True)
    width = snap(high - core_x, SITE_WIDTH)
    height = snap(high - core_y, ROW_HEIGHT)
    core = (core_x, core_y, round(core_x + width, 3), round(core_y + height, 3))
    widths = {ROLES[m["master"]]: m["width"] for m in macros}
    heights = {ROLES[m["master"]]: m["height"] for m in macros}
    east_x = snap(core[2] - widths["lane"] - core[0], SITE_WIDTH) + core[0]

    # Pads. The north pads up to the last signal pad share the stretch west of the east column, and the
    # supply pads after it stand over the column.
    pad_rows = {side: place_side(row, inner, span) for side, row in rows.items() if side != "north"}
    north = rows["north"]
    last = max(i for i, (slot, _) in enumerate(north) if slot not in SUPPLY_MASTERS)
    west_length = east_x - PAD_CLEARANCE - inner
    if side_length_needed(north[:last + 1]) > west_length:
        sys.exit("plan: the north signal pads do not fit west of the east column")
    pad_rows["north"] = place_side(north[:last + 1], inner, west_length)
    if north[last + 1:]:
        pad_rows["north"] += place_side(north[last + 1:], inner + west_length, span - west_length)

    # East column from the north core edge down to the south strip, with three channels that share the
    # height left. The macros' bottoms snap down to the rows, which the channels give back.
    fixed = sum(heights[role] for role, _, _ in EAST_COLUMN) + 2 * BACK_GAP + SOUTH_STRIP
    channel = (height - fixed) / 3
    for _ in range(4):
        east = stack(core[3], EAST_COLUMN, heights,
                     lambda above, below: channel if (above, below) == ("R0", "MX") else BACK_GAP)
        short = core[1] + SOUTH_STRIP - east[-1][3]
        if short <= 0:
            break
        channel -= short / 3
    if channel < CHANNEL:
        sys.exit(f"plan: east column channels of {channel:.1f} um, under {CHANNEL:.0f}")

    # west column: an edge buffer pair under the north strip and one on the south strip
    back_to_back = lambda above, below: BACK_GAP  # noqa: E731
    column = {"east": east, "west": stack(core[3] - NORTH_STRIP, WEST_NORTH, heights, back_to_back)}
    south_top = core[1] + SOUTH_STRIP + 2 * heights["edge"] + BACK_GAP + ROW_HEIGHT
    column["west"] += stack(snap(south_top, ROW_HEIGHT, up=True), WEST_SOUTH, heights, back_to_back)
    lowest = min(bottom for _, _, _, bottom in column["east"] + column["west"])
    if lowest < core[1] + SOUTH_STRIP - ROW_HEIGHT:
        sys.exit("plan: the macro columns reach into the south strip")

    slots = {}
    for side, entries in column.items():
        for role, index, orient, bottom in entries:
            x = core[0] if side == "west" else east_x
            slots[(role, index)] = (side, round(x, 3), round(bottom, 3), orient)

    places = []
    for m in macros:
        role = ROLES[m["master"]]
        index = macro_index(m["name"])
        if (role, index) not in slots:
            same = sorted(n["name"] for n in macros if ROLES[n["master"]] == role)
            index = same.index(m["name"])
        side, x, y, orient = slots[(role, index)]
        places.append({"name": m["name"], "role": role, "index": index, "column": side, "x": x, "y": y,
                       "orient": orient, "width": m["width"], "height": m["height"]})
    if len({(p["role"], p["index"]) for p in places}) != len(places):
        sys.exit("plan: two macros claim one slot")

    utilization = (cell_area + macro_area) / (width * height)
    plan = {"die": [0, 0, die, die], "core": list(core), "pads": pad_rows, "macros": places,
            "halo": HALO, "pin_halo": PIN_HALO, "channel": channel, "cell_area": cell_area,
            "macro_area": macro_area, "utilization": utilization}
    json.dump(plan, open(sys.argv[2], "w"), indent=1)

    with open(sys.argv[3], "w") as tcl:
        tcl.write(f"set die_area {{0 0 {die} {die}}}\n")
        tcl.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        tcl.write(f"set macro_halo {HALO}\n")
        tcl.write(f"set pin_halo {PIN_HALO}\n")
        tcl.write(f"set ring_offset {RING_OFFSET}\n")
        for side, row in pad_rows.items():
            tcl.write(f"set pads({side}) {{{' '.join('{%s %s}' % (name, pos) for _, name, pos in row)}}}\n")
        tcl.write("set macro_places {\n")
        for p in places:
            tcl.write(f"  {{{{{p['name']}}} {p['x']} {p['y']} {p['orient']}}}\n")
        tcl.write("}\n")
    print(f"plan: die {die:.0f} x {die:.0f} um, core {width:.2f} x {height:.2f} um, east channels "
          f"{channel:.1f} um, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
