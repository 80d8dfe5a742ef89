#!/usr/bin/env python3
"""Deep floorplan: release 1.0's die, core, pad ring and macro slots, with the rows of the taller lane buffers."""
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan as rule  # noqa: E402

# pin edge of a macro by orientation: R0 has its pins down, MX up
PINS_DOWN = {"R0": True, "MX": False}
INNER_BANDS = ["edge", "merge"]


def slot_key(name):
    return re.sub(r"\.g_\d+x\d+\.u_macro$", "", name.replace("\\", ""))


def side_of(pad, die, offset):
    distances = {"south": pad["y"] - die[1], "north": die[3] - pad["y"] - pad["height"],
                 "west": pad["x"] - die[0], "east": die[2] - pad["x"] - pad["height"]}
    side = min(distances, key=distances.get)
    if abs(distances[side] - offset) > 1e-3:
        sys.exit(f"plan: pad {pad['name']} stands {distances[side]:.3f} um from the {side} die edge, "
                 f"not on the ring at {offset:.3f} um")
    return side


def bands_for(height, stack, inner):
    """Heights of the strips and bands between the macro rows, by the floorplan rule's shares and least heights."""
    least = {"north": rule.MIN_STRIP + rule.HALO, "south": rule.MIN_STRIP + rule.HALO}
    for name in inner:
        least[name] = rule.CHANNEL + 2 * rule.HALO
    if height < stack + sum(least.values()):
        sys.exit(f"plan: the core's {height:.2f} um hold no macro stack of {stack:.2f} um with the least strips "
                 f"({sum(least.values()):.0f} um)")
    bands = {}
    room = height - stack
    shared = {k: rule.SHARES[k] for k in least}
    while True:
        total = sum(shared.values())
        short = [k for k in shared if shared[k] / total * room < least[k]]
        if not short:
            break
        for k in short:
            bands[k] = least[k]
            room -= least[k]
            del shared[k]
    for k, share in shared.items():
        bands[k] = share / sum(shared.values()) * room
    return bands, stack + sum(least.values())


def main():
    reference = json.load(open(sys.argv[1]))
    needs = json.load(open(sys.argv[2]))
    die = reference["die"]
    core = reference["core"]

    # pad ring, each pad where release 1.0 has it
    offset = min(min(p["x"] - die[0], p["y"] - die[1], die[2] - p["x"] - p["height"],
                     die[3] - p["y"] - p["height"]) for p in reference["pads"])
    ring = {p["name"]: p for p in reference["pads"]}
    names = {p["name"] for p in needs["pads"]}
    if names != set(ring):
        missing = sorted(set(ring) - names) + sorted(names - set(ring))
        sys.exit(f"plan: the netlist's pads and release 1.0's ring differ, such as {missing[0]}")
    pad_rows = {side: [] for side in ("south", "east", "north", "west")}
    for pad in needs["pads"]:
        old = ring[pad["name"]]
        if old["master"] != pad["master"]:
            sys.exit(f"plan: {pad['name']} is a {pad['master']}, in release 1.0 a {old['master']}")
        side = side_of(old, die, offset)
        position = old["x"] if side in ("south", "north") else old["y"]
        pad_rows[side].append((position, pad["name"], pad["port"]))
    for row in pad_rows.values():
        row.sort()

    # macro slots: column, row and orientation of the macro of the same path in release 1.0
    old_slots = {slot_key(m["name"]): m for m in reference["macros"]}
    row_levels = sorted({round(m["y"], 3) for m in reference["macros"]}, reverse=True)
    slots = {}
    for key, old in old_slots.items():
        if abs(old["x"] - core[0]) < rule.SITE_WIDTH:
            column = "west"
        elif abs(core[2] - old["x"] - old["width"]) < rule.SITE_WIDTH:
            column = "east"
        else:
            sys.exit(f"plan: release 1.0's {old['name']} abuts neither core edge")
        slots[key] = (column, row_levels.index(round(old["y"], 3)), old["orient"])
    macros = needs["macros"]
    for m in macros:
        if slot_key(m["name"]) not in slots:
            sys.exit(f"plan: {m['name']} has no namesake in release 1.0's floorplan")
    rows = sorted({slots[slot_key(m["name"])][1] for m in macros})
    orients = {}
    heights = {}
    for m in macros:
        _, row, orient = slots[slot_key(m["name"])]
        if orients.setdefault(row, orient) != orient:
            sys.exit(f"plan: row {row} holds macros of two orientations")
        heights[row] = max(heights.get(row, 0.0), m["height"])

    # Between two rows is a band where a pin edge faces it, and a back-to-back channel where none does.
    gaps = []
    for upper, lower in zip(rows, rows[1:]):
        gaps.append("band" if PINS_DOWN[orients[upper]] or not PINS_DOWN[orients[lower]] else "channel")
    if gaps.count("band") != len(INNER_BANDS):
        sys.exit(f"plan: release 1.0's rows give {gaps.count('band')} bands between the macro rows, "
                 f"not {len(INNER_BANDS)}")
    names_of_bands = iter(INNER_BANDS)
    gaps = [next(names_of_bands) if g == "band" else g for g in gaps]

    height = round(core[3] - core[1], 3)
    stack = sum(heights.values()) + rule.CHANNEL * gaps.count("channel")
    bands, least = bands_for(height, stack, INNER_BANDS)

    top = core[3] - bands["north"]
    bottoms = {}
    for index, row in enumerate(rows):
        bottom = rule.snap(top - heights[row] - core[1], rule.ROW_HEIGHT) + core[1]
        bottoms[row] = round(bottom, 3)
        if index < len(gaps):
            top = bottom - (rule.CHANNEL if gaps[index] == "channel" else bands[gaps[index]])

    places = []
    for m in macros:
        column, row, orient = slots[slot_key(m["name"])]
        if column == "west":
            x = core[0]
        else:
            x = rule.snap(core[2] - m["width"] - core[0], rule.SITE_WIDTH) + core[0]
        places.append({"name": m["name"], "master": m["master"], "column": column, "row": row,
                       "x": round(x, 3), "y": bottoms[row], "orient": orient,
                       "width": m["width"], "height": m["height"]})

    # strips as laid, between the core edges and the macro rows, north to south
    strips = {"north": round(core[3] - bottoms[rows[0]] - heights[rows[0]], 3)}
    for index, name in enumerate(gaps):
        upper, lower = rows[index], rows[index + 1]
        strips[name if name != "channel" else f"channel {index}"] = round(
            bottoms[upper] - bottoms[lower] - heights[lower], 3)
    strips["south"] = round(bottoms[rows[-1]] - core[1], 3)

    macro_area = sum(m["width"] * m["height"] for m in macros)
    cell_area = needs["cell_area"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {"die": die, "core": core, "ring_offset": offset, "reference": reference["source"],
            "pads": {side: [[port or name, name, position] for position, name, port in row]
                     for side, row in pad_rows.items()},
            "macros": places, "halo": rule.HALO, "strips": strips, "least_height": round(least, 2),
            "cell_area": cell_area, "macro_area": macro_area, "utilization": (cell_area + macro_area) / core_area}
    json.dump(plan, open(sys.argv[3], "w"), indent=1)

    with open(sys.argv[4], "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(str(v) for v in die)}}}\n")
        tcl.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        tcl.write(f"set macro_halo {rule.HALO}\n")
        tcl.write(f"set ring_offset {offset}\n")
        for side, row in pad_rows.items():
            tcl.write(f"set pads({side}) {{{' '.join('{%s %s}' % (name, position) for position, name, _ in row)}}}\n")
        tcl.write("set macro_places {\n")
        for p in places:
            tcl.write(f"  {{{{{p['name']}}} {p['x']} {p['y']} {p['orient']}}}\n")
        tcl.write("}\n")
    print(f"floorplan: die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.2f} x "
          f"{height:.2f} um, utilization {100 * plan['utilization']:.1f}%, macro stack {stack:.2f} um, "
          f"least {least:.2f} um; strips " + ", ".join(f"{k} {v:.2f}" for k, v in strips.items()))


if __name__ == "__main__":
    main()
