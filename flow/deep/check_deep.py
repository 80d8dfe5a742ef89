#!/usr/bin/env python3
"""Holds the placed deep layout to release 1.0's die, ring and macro slots, and to the chip's scan and wiring targets."""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_floorplan as common  # noqa: E402

plan = common.plan
fail = common.fail

# the deep lane buffer takes the 512x64's slots
plan.ROLES["RM_IHPSG13_1P_1024x64_c2_bm_bist"] = "lane"

# Cells and macros fill 63 % of release 1.0's core at synthesis. Placement, the tree and repair bring that to
# about 67 %, and over 70 % would leave too little room for the ECO stage.
UTILIZATION = 0.63
PLACED_CEILING = 0.70
RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)")


def ring_of(components):
    return {name: (master, location) for name, (master, location) in components.items() if RING.match(master)}


def pins_of(path):
    text = open(path).read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    return sorted(" ".join(entry.split()) for entry in section.split(";")[1:] if entry.split())


def check_core(die, floorplan, placed, sizes, reference):
    reference_die, reference_rows, reference_components, _ = reference
    _, _, netlist_cells, netlist_use = common.utilization(floorplan[0], floorplan[1], sizes)
    core, macros, cells, placed_use = common.utilization(placed[0], placed[1], sizes)
    want_core = (min(r[0] for r in reference_rows), min(r[1] for r in reference_rows),
                 max(r[2] for r in reference_rows) + plan.SITE_WIDTH, max(r[3] for r in reference_rows) + plan.ROW_HEIGHT)
    print(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um")
    print(f"utilization {100 * netlist_use:.1f}% with the netlist's {len(netlist_cells)} cells, "
          f"{100 * placed_use:.1f}% with {len(cells)} placed cells")
    if die != reference_die:
        fail(f"die {die} is not release 1.0's {reference_die}")
    # Rows cut round the macros may start or end inside the core, so the core is compared by its outer rows.
    if any(abs(a - b) > 1e-3 for a, b in zip(core, want_core)):
        fail(f"core {core} is not release 1.0's {want_core}")
    if abs(netlist_use - UTILIZATION) > common.UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * netlist_use:.1f}% is off the {100 * UTILIZATION:.0f}% of the deep floorplan by more "
             f"than {100 * common.UTILIZATION_TOLERANCE:.1f} points")
    if placed_use > PLACED_CEILING:
        fail(f"placed utilization {100 * placed_use:.1f}% is over {100 * PLACED_CEILING:.0f}%")
    unplaced = [n for n, c in cells.items() if not c[1]]
    if unplaced:
        fail(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    return core, macros, cells


def check_ring(components, reference_components, pins, reference_pins):
    ring = ring_of(components)
    want = ring_of(reference_components)
    moved = sorted(name for name in set(ring) | set(want) if ring.get(name) != want.get(name))
    if moved:
        fail(f"{len(moved)} pad ring cells differ from release 1.0's, such as {moved[0]}: "
             f"{ring.get(moved[0])} against {want.get(moved[0])}")
    if pins != reference_pins:
        differ = sorted(set(pins) ^ set(reference_pins))
        fail(f"port pins differ from release 1.0's, such as {differ[0][:120] if differ else 'their order'}")


def check_strips(core, macros, sizes):
    """The floorplan rule's least strips: 100 um at the north and south core edges, 160 um where pins face each other."""
    for column in ("west", "east"):
        stack = []
        for name, (master, (x, y, orient)) in macros.items():
            slot = plan.SLOTS.get((plan.ROLES[master], plan.macro_index(name.replace("\\", ""))))
            if slot and slot[0] == column:
                box = common.box({name: macros[name]}, sizes, name)
                stack.append((box[3], box[1], orient, name))
        stack.sort(reverse=True)
        if not stack:
            continue
        least_edge = plan.MIN_STRIP + plan.HALO
        if core[3] - stack[0][0] < least_edge - 1e-6:
            fail(f"{stack[0][3]}: {core[3] - stack[0][0]:.2f} um from the north core edge, under {least_edge:.0f}")
        if stack[-1][1] - core[1] < least_edge - 1e-6:
            fail(f"{stack[-1][3]}: {stack[-1][1] - core[1]:.2f} um from the south core edge, under {least_edge:.0f}")
        for upper, lower in zip(stack, stack[1:]):
            facing = upper[2] == "N" or lower[2] == "FS"
            least = plan.CHANNEL + 2 * plan.HALO if facing else plan.CHANNEL
            if upper[1] - lower[0] < least - 1e-6:
                fail(f"{upper[3]} and {lower[3]}: {upper[1] - lower[0]:.2f} um apart, under {least:.0f} um")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_deep.py FLOORPLAN.def PLACED.def RELEASE_FLOORPLAN.def")
    try:
        lefs = [os.environ["CELL_LEF"], os.environ["PAD_LEF"], os.environ["BONDPAD_LEF"]] + \
            os.environ["SRAM_LEFS"].split()
    except KeyError as missing:
        sys.exit(f"check_deep: {missing} is not set, so nothing was checked")
    sizes = common.lef_sizes(lefs)
    _, floorplan_rows, floorplan_components, _ = common.read_def(sys.argv[1])
    die, rows, components, nets = common.read_def(sys.argv[2])
    reference = common.read_def(sys.argv[3])
    common.check_settings()
    core, macros, cells = check_core(die, (floorplan_rows, floorplan_components), (rows, components), sizes,
                                     reference)
    check_ring(components, reference[2], pins_of(sys.argv[2]), pins_of(sys.argv[3]))
    common.check_macros(core, macros, cells, sizes)
    check_strips(core, macros, sizes)
    common.check_pads(die, components, nets, sizes)
    common.check_scan(components, nets)
    common.check_wiring(nets)
    for message in common.failures:
        print(f"FAIL: {message}")
    if common.failures:
        sys.exit(1)
    print("deep floorplan and scan targets met")


if __name__ == "__main__":
    main()
