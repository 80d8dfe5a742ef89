#!/usr/bin/env python3
"""Holds the placed compact die to its own floorplan rules, and to the scan and wiring targets of the chip."""
import os
import sys

sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(here))
sys.path.insert(0, here)
import check_floorplan as common  # noqa: E402
import plan  # noqa: E402

ORIENT = {"R0": "N", "MX": "FS"}
fail = common.fail


def pad_limited_die():
    """Die that the fullest side of the pad ring needs, from the pinout alone."""
    span = max(plan.side_length_needed([(slot, slot) for slot in plan.expand(side)]) for side in plan.PINOUT)
    return span + 2 * (plan.RING_OFFSET + plan.CORNER)


def check_core(die, floorplan, placed, sizes):
    _, _, netlist_cells, netlist_use = common.utilization(floorplan[0], floorplan[1], sizes)
    core, macros, cells, use = common.utilization(placed[0], placed[1], sizes)
    want = pad_limited_die()
    print(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um (pad-limited {want:.0f} um), core "
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"utilization {100 * netlist_use:.1f}% with the netlist's {len(netlist_cells)} cells, "
          f"{100 * use:.1f}% with {len(cells)} placed cells")
    if abs(die[2] - die[0] - want) > 0.5 or abs(die[3] - die[1] - want) > 0.5:
        fail(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um is not the pad-limited {want:.0f} um")
    ring = plan.RING_OFFSET + plan.CORNER + plan.CORE_TO_PADS
    for edge, margin in (("west", core[0] - die[0]), ("south", core[1] - die[1]), ("east", die[2] - core[2]),
                         ("north", die[3] - core[3])):
        if margin < ring - 1e-6 or margin > ring + plan.ROW_HEIGHT:
            fail(f"core {edge} edge {margin:.2f} um from the die edge, where the ring leaves {ring:.0f} um")
    unplaced = [n for n, c in cells.items() if not c[1]]
    if unplaced:
        fail(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    return core, macros, cells


def pin_edge(box, orient):
    """The keep-out in front of a macro's pin edge: down for R0, up for MX."""
    if orient == "N":
        return (box[0] - plan.HALO, box[1] - plan.PIN_HALO, box[2] + plan.HALO, box[1])
    return (box[0] - plan.HALO, box[3], box[2] + plan.HALO, box[3] + plan.PIN_HALO)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_macros(core, macros, cells, sizes):
    slots = {(role, index): (column, orient) for column, entries in
             (("east", plan.EAST_COLUMN), ("west", plan.WEST_NORTH + plan.WEST_SOUTH))
             for role, index, orient in entries}
    boxes = {}
    for name, (master, (x, y, orient)) in macros.items():
        role = plan.ROLES[master]
        index = plan.macro_index(name.replace("\\", ""))
        if (role, index) not in slots:
            fail(f"{name}: no slot for {role} {index}")
            continue
        column, want = slots[(role, index)]
        box = common.box({name: macros[name]}, sizes, name)
        boxes[name] = (box, orient)
        if orient != ORIENT[want]:
            fail(f"{name}: orientation {orient}, the plan gives {ORIENT[want]} ({want})")
        edge_gap = box[0] - core[0] if column == "west" else core[2] - box[2]
        if edge_gap >= plan.SITE_WIDTH - 1e-6:
            fail(f"{name}: {edge_gap:.2f} um from the {column} core edge, where it must abut")
        if column == "west" and box[3] > core[3] - plan.NORTH_STRIP + plan.ROW_HEIGHT:
            fail(f"{name}: in the macro-free strip along the north core edge")
        if box[1] < core[1] + plan.SOUTH_STRIP - plan.ROW_HEIGHT:
            fail(f"{name}: in the macro-free strip along the south core edge")

    # Every pin edge faces logic: its keep-out lies in the core and clear of other macros, and two pin
    # edges that face each other leave a channel between them. Other edges keep the back-to-back gap.
    names = sorted(boxes)
    for name in names:
        box, orient = boxes[name]
        front = pin_edge(box, orient)
        if front[1] < core[1] - 1e-6 or front[3] > core[3] + 1e-6:
            fail(f"{name}: its pins face the core edge")
        for other in names:
            if other != name and overlap(front, boxes[other][0]):
                fail(f"{name}: its pins face {other} closer than {plan.PIN_HALO:.0f} um")
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            (box_a, orient_a), (box_b, orient_b) = boxes[a], boxes[b]
            distance = common.gap(box_a, box_b)
            upper, lower = (a, b) if box_a[1] > box_b[1] else (b, a)
            facing = boxes[upper][1] == "N" and boxes[lower][1] == "FS" and \
                min(box_a[2], box_b[2]) > max(box_a[0], box_b[0])
            least = plan.CHANNEL if facing else plan.BACK_GAP
            if distance < least - 1e-6:
                fail(f"{a} and {b}: {'channel' if facing else 'gap'} of {distance:.2f} um, under {least:.2f}")

    # keep-outs: the narrow halo round every macro, the wide one in front of its pins
    near = 0
    worst = None
    for name, c in cells.items():
        cell_box = common.box({name: c}, sizes, name)
        for macro, (macro_box, orient) in boxes.items():
            distance = common.gap(cell_box, macro_box)
            if distance < plan.HALO - 0.01 or overlap(cell_box, pin_edge(macro_box, orient)):
                near += 1
                if worst is None or distance < worst[0]:
                    worst = (distance, name, macro)
    if near:
        fail(f"{near} cells in a macro keep-out, nearest {worst[1]} at {worst[0]:.2f} um from {worst[2]}")


def check_pad_access(core, components, nets, boxes, sizes):
    """A north or south signal pad never faces a macro that leaves it no strip to its logic, because no
    signal layer runs north and south over a macro."""
    pads = {inst for net, (pins, _) in nets.items() for inst, pin in pins
            if pin == "pad" and net not in plan.SUPPLY_MASTERS and inst in components
            and components[inst][0].startswith("sg13g2_IOPad")}
    for name in sorted(pads):
        pad = common.box({name: components[name]}, sizes, name)
        if pad[1] > core[3]:
            strip = (pad[0], core[3] - plan.NORTH_STRIP, pad[2], core[3])
        elif pad[3] < core[1]:
            strip = (pad[0], core[1], pad[2], core[1] + plan.SOUTH_STRIP)
        else:
            continue
        strip = (strip[0] - plan.PAD_CLEARANCE, strip[1], strip[2] + plan.PAD_CLEARANCE, strip[3])
        for macro, box in boxes.items():
            if overlap(strip, box):
                fail(f"{name} faces {macro}, which leaves it no strip to the logic")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_compact.py FLOORPLAN.def PLACED.def")
    try:
        lefs = [os.environ["CELL_LEF"], os.environ["PAD_LEF"], os.environ["BONDPAD_LEF"]] + \
            os.environ["SRAM_LEFS"].split()
    except KeyError as missing:
        sys.exit(f"check_compact: {missing} is not set, so nothing was checked")
    sizes = common.lef_sizes(lefs)
    _, floorplan_rows, floorplan_components, _ = common.read_def(sys.argv[1])
    die, rows, components, nets = common.read_def(sys.argv[2])
    common.check_settings()
    core, macros, cells = check_core(die, (floorplan_rows, floorplan_components), (rows, components), sizes)
    check_macros(core, macros, cells, sizes)
    check_pad_access(core, components, nets,
                     {n: common.box({n: macros[n]}, sizes, n) for n in macros}, sizes)
    common.check_pads(die, components, nets, sizes)
    common.check_scan(components, nets)
    common.check_wiring(nets)
    for message in common.failures:
        print(f"FAIL: {message}")
    if common.failures:
        sys.exit(1)
    print("compact floorplan and scan targets met")


if __name__ == "__main__":
    main()
