#!/usr/bin/env python3
"""Holds the placed chip and the flow's settings to the floorplan and scan targets."""
import itertools
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan as plan  # noqa: E402

UTILIZATION_TOLERANCE = 0.015
PLACED_CEILING = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_OUTPUTS = ["sync_out", "flag_lock", "flag_alarm"]
FIRST_STAGE = re.compile(r"\.meta(\\?\[\d+\\?\])?(\$|_reg|$)")
ORIENT = {"R0": "N", "MX": "FS"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
LOCKUP = re.compile(r"^scan_lockup_")
TREE_FANOUT = 8

failures = []


def fail(message):
    failures.append(message)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in m.groups())
        rows.append((x / units, y / units, (x + max(nx - 1, 0) * sx) / units, (y + max(ny - 1, 0) * sy) / units))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    nets = {}
    for start, end in (("\nSPECIALNETS", "END SPECIALNETS"), ("\nNETS", "END NETS")):
        section = text[text.index(start):text.index(end)]
        for entry in section.split(";\n")[1:]:
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry)) if start == "\nNETS" else set()
            nets[words[1]] = (pins, layers)
    return die, rows, components, nets


def box(components, sizes, name):
    master, (x, y, orient) = components[name]
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def check_settings():
    low = os.environ.get("MIN_ROUTING_LAYER")
    high = os.environ.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        fail("the flow's routing layers are not set (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER)")
    elif low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail(f"signal routing layers {low}-{high} leave Metal1 to Metal5")
    elif SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        fail(f"signal routing layers {low}-{high} are upside down")


def utilization(rows, components, sizes):
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows) + plan.SITE_WIDTH, max(r[3] for r in rows) + plan.ROW_HEIGHT)
    macros = {n: c for n, c in components.items() if plan.ROLES.get(c[0])}
    cells = {n: c for n, c in components.items()
             if not c[0].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill",
                                     "sg13g2_decap"))
             and n not in macros}
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in list(cells.values()) + list(macros.values()))
    return core, macros, cells, area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_core(die, floorplan, placed, sizes):
    _, _, netlist_cells, netlist_use = utilization(floorplan[0], floorplan[1], sizes)
    core, macros, cells, placed_use = utilization(placed[0], placed[1], sizes)
    print(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um")
    print(f"utilization {100 * netlist_use:.1f}% with the netlist's {len(netlist_cells)} cells, "
          f"{100 * placed_use:.1f}% with {len(cells)} placed cells")
    if abs(netlist_use - plan.UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * netlist_use:.1f}% is off the {100 * plan.UTILIZATION:.0f}% target by more than "
             f"{100 * UTILIZATION_TOLERANCE:.1f} points")
    if placed_use > PLACED_CEILING:
        fail(f"placed utilization {100 * placed_use:.1f}% is over {100 * PLACED_CEILING:.0f}%, too little room for "
             f"the clock tree and timing repair")
    unplaced = [n for n, c in cells.items() if not c[1]]
    if unplaced:
        fail(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    ratio = (core[3] - core[1]) / (core[2] - core[0])
    if not 0.9 <= ratio <= 1.1:
        fail(f"core aspect ratio {ratio:.2f} is not near square")
    return core, macros, cells


def check_macros(core, macros, cells, sizes):
    boxes = {n: box({n: c}, sizes, n) for n, c in macros.items()}
    for name, (master, (x, y, orient)) in macros.items():
        role = plan.ROLES[master]
        index = plan.macro_index(name.replace("\\", ""))
        slot = plan.SLOTS.get((role, index))
        if slot is None:
            fail(f"{name}: no slot for {role} {index}")
            continue
        column, _, want = slot
        if orient != ORIENT[want]:
            fail(f"{name}: orientation {orient}, the rules give {ORIENT[want]} ({want})")
        b = boxes[name]
        edge_gap = b[0] - core[0] if column == "west" else core[2] - b[2]
        if edge_gap >= plan.SITE_WIDTH - 1e-6:
            fail(f"{name}: {edge_gap:.2f} um from the {column} core edge, where it must abut")
        if b[3] > core[3] - plan.HALO - plan.ROW_HEIGHT or b[1] < core[1] + plan.HALO + plan.ROW_HEIGHT:
            fail(f"{name}: in the macro-free rows along the north or south core edge")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            if distance < plan.CHANNEL - 1e-6:
                fail(f"{a} and {b}: channel of {distance:.1f} um, under {plan.CHANNEL:.0f}")
    # R0 above MX in each pair of a column, so that both face the channel between them
    for column in ("west", "east"):
        stack = sorted((boxes[n][1], macros[n][1][2], n) for n in boxes
                       if plan.SLOTS.get((plan.ROLES[macros[n][0]], plan.macro_index(n.replace("\\", ""))), ("",))[0]
                       == column)
        orients = [o for _, o, _ in reversed(stack)]
        if orients != [ORIENT[plan.SLOTS[k][2]] for k in sorted(plan.SLOTS, key=lambda k: plan.SLOTS[k][1])
                       if plan.SLOTS[k][0] == column]:
            fail(f"{column} column: orientations north to south are {orients}")
    near = 0
    worst = None
    for name, c in cells.items():
        cell_box = box({name: c}, sizes, name)
        for macro, macro_box in boxes.items():
            distance = gap(cell_box, macro_box)
            if distance < plan.HALO - 0.01:
                near += 1
                if worst is None or distance < worst[0]:
                    worst = (distance, name, macro)
    if near:
        fail(f"{near} cells inside a {plan.HALO:.0f} um macro halo, nearest {worst[1]} at {worst[0]:.2f} um "
             f"from {worst[2]}")


def check_pads(die, components, nets, sizes):
    port_of = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if pin == "pad" and inst in components and components[inst][0].startswith("sg13g2_IOPad"):
                port_of[inst] = net.replace("\\", "")
    sides = {s: [] for s in plan.PINOUT}
    ring = {s: [] for s in plan.PINOUT}
    for name, (master, location) in components.items():
        if not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")) or not location:
            continue
        b = box({name: (master, location)}, sizes, name)
        distances = {"south": b[1] - die[1], "north": die[3] - b[3], "west": b[0] - die[0], "east": die[2] - b[2]}
        side = min(distances, key=distances.get)
        along = (b[0], b[2]) if side in ("north", "south") else (b[1], b[3])
        ring[side].append((along, master, name))
        if master.startswith("sg13g2_IOPad"):
            slot = port_of.get(name) or next(k for k, v in plan.SUPPLY_MASTERS.items() if v == master)
            sides[side].append((along[0], slot, name))
    for side, want in ((s, plan.expand(s)) for s in plan.PINOUT):
        found = [slot for _, slot, _ in sorted(sides[side])]
        if found != want:
            fail(f"{side} pads from their first corner: {' '.join(found)}; the pinout has {' '.join(want)}")
        # a supply pad never abuts another pad
        pads = sorted((a, m, n) for a, m, n in ring[side] if m.startswith("sg13g2_IOPad"))
        for (a0, m0, n0), (a1, m1, n1) in zip(pads, pads[1:]):
            supply = m0 in plan.SUPPLY_MASTERS.values() or m1 in plan.SUPPLY_MASTERS.values()
            if supply and a1[0] - a0[1] < plan.SUPPLY_GAP - 1e-6:
                fail(f"{n0} and {n1} abut with a supply pad among them")
            filled = sum(a[1] - a[0] for a, m, _ in ring[side] if m.startswith("sg13g2_Filler")
                         and a[0] >= a0[1] - 1e-6 and a[1] <= a1[0] + 1e-6)
            if abs(filled - (a1[0] - a0[1])) > 1e-3:
                fail(f"gap between {n0} and {n1} is not filled with I/O fillers")
    south = sorted(sides["south"])
    if not south or south[0][1] != "clk_core":
        fail("clk_core is not in the south-west corner slot")


def check_scan(components, nets):
    loads = {}
    drivers = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst == "PIN" or inst not in components:
                continue
            if pin in ("Q", "X", "Y", "p2c", "Q_N", "L_HI", "L_LO", "GCLK"):
                drivers[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def follow(net, seen=None):
        """Loads of a net, through buffers that repair put on it and the lockup latches of the final layout."""
        result = []
        for inst, pin in loads.get(net, []):
            master = components[inst][0]
            if PASS_THROUGH.match(master) and pin == "A":
                result += follow(drivers.get((inst, "X")) or drivers.get((inst, "Y")))
            elif LOCKUP.match(inst) and pin == "D":
                result += follow(drivers.get((inst, "Q")))
            else:
                result.append((inst, pin))
        return result

    flops = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}
    chained = set()
    lengths = []
    chain_outputs = []
    for k, port in enumerate(SCAN_OUTPUTS):
        net = drivers.get((f"u_pad_scan_in_{k}", "p2c"))
        chain = []
        while True:
            scan_loads = [(i, p) for i, p in follow(net) if p == "SCD"]
            if len(scan_loads) != 1:
                break
            flop = scan_loads[0][0]
            if flop in chained or flop in chain:
                fail(f"chain {k} loops back to {flop}")
                break
            chain.append(flop)
            net = drivers.get((flop, "Q"))
        if not chain:
            fail(f"scan_in[{k}] starts no chain")
            continue
        chained.update(chain)
        lengths.append(len(chain))
        tail = chain[-1]
        if FIRST_STAGE.search(tail):
            fail(f"chain {k} ends on a synchronizer's first stage, {tail}")
        ends = [i for i, p in follow(net) if p != "SCD"]
        reached = set()
        for inst in ends:
            out = drivers.get((inst, "X")) or drivers.get((inst, "Y"))
            for load_inst, load_pin in follow(out) if out else []:
                if load_pin == "c2p":
                    reached.add(load_inst)
        outputs = reached & {f"u_pad_{p}" for p in SCAN_OUTPUTS}
        if not outputs:
            fail(f"chain {k} ends at {tail}, which reaches no scan output pad")
        chain_outputs.append(outputs)
        print(f"scan chain {k}: {len(chain)} flops, tail {tail}")
    if len(chain_outputs) == len(SCAN_OUTPUTS) and not any(
            all(f"u_pad_{p}" in outputs for p, outputs in zip(order, chain_outputs))
            for order in itertools.permutations(SCAN_OUTPUTS)):
        fail("the chains do not end on three different scan output pads")
    if len(lengths) != len(SCAN_OUTPUTS):
        fail(f"{len(lengths)} scan chains, {len(SCAN_OUTPUTS)} wanted")
    elif max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        fail(f"scan chain lengths {lengths} are not balanced")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")

    # scan_en reaches every SCE through a buffer tree within the library's fanout limit
    enabled = [i for i, p in follow(drivers.get(("u_pad_scan_en", "p2c"))) if p == "SCE"]
    unconnected = set(flops) - set(enabled)
    if unconnected:
        fail(f"{len(unconnected)} scan flops without scan_en, such as {sorted(unconnected)[0]}")
    widest = 0
    tree = [drivers.get(("u_pad_scan_en", "p2c"))]
    while tree:
        net = tree.pop()
        sinks = [(i, p) for i, p in loads.get(net, []) if (i, p) not in drivers]
        widest = max(widest, len(sinks))
        tree += [drivers.get((i, "X")) or drivers.get((i, "Y")) for i, p in sinks
                 if PASS_THROUGH.match(components[i][0]) and p == "A"]
    if widest > TREE_FANOUT:
        fail(f"a net of the scan_en tree drives {widest} pins, over {TREE_FANOUT}")
    print(f"scan_en: {len(enabled)} enable pins, widest net of its tree {widest} pins")


def check_wiring(nets):
    for net, (_, layers) in nets.items():
        above = [layer for layer in layers if layer.startswith("TopMetal")]
        if above:
            fail(f"signal net {net} is wired on {above[0]}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN.def PLACED.def")
    try:
        lefs = [os.environ["CELL_LEF"], os.environ["PAD_LEF"], os.environ["BONDPAD_LEF"]] + \
            os.environ["SRAM_LEFS"].split()
    except KeyError as missing:
        sys.exit(f"check_floorplan: {missing} is not set, so nothing was checked")
    sizes = lef_sizes(lefs)
    _, floorplan_rows, floorplan_components, _ = read_def(sys.argv[1])
    die, rows, components, nets = read_def(sys.argv[2])
    check_settings()
    core, macros, cells = check_core(die, (floorplan_rows, floorplan_components), (rows, components), sizes)
    check_macros(core, macros, cells, sizes)
    check_pads(die, components, nets, sizes)
    check_scan(components, nets)
    check_wiring(nets)
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
