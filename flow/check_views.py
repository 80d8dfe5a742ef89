#!/usr/bin/env python3
"""Holds the hand-off views to the pinout, the top module's ports and the final DEF."""
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).parent))
from floorplan import PINOUT, SUPPLY_MASTERS, expand  # noqa: E402

PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "PAD SPACER"}
SPARE = re.compile(r"^spare_\d+_(tie_)?\d+$")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "bist", "capture", "shift")


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, view, condition, message):
        if not condition:
            self.failures.append(f"{view}: {message}")
        return condition

    def ports(self, view, found, wanted):
        missing = sorted(set(wanted) - set(found))
        extra = sorted(set(found) - set(wanted))
        self.expect(view, not missing, f"ports missing: {' '.join(missing[:8])}")
        self.expect(view, not extra, f"ports not in the pinout: {' '.join(extra[:8])}")
        wrong = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
        self.expect(view, not wrong, f"ports of the wrong direction: {' '.join(wrong[:8])}")


def pinout():
    slots = [slot for side in PINOUT for slot in expand(side)]
    signals = [slot for slot in slots if slot not in SUPPLY_MASTERS]
    return signals, Counter(slot for slot in slots if slot in SUPPLY_MASTERS)


def rtl_ports(path, design):
    header = re.search(rf"module\s+{design}\s*\((.*?)\);", open(path).read(), re.S).group(1)
    ports = {}
    for direction, high, low, name in re.findall(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                                                  header):
        names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        ports.update((bit, direction.upper()) for bit in names)
    return ports


def read_def(path):
    die = None
    components = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return [n / units for n in die], components


def lef_macros(paths):
    classes, sizes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:])
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return classes, sizes


def report(path):
    return [line.split() for line in open(path) if line.strip()]


def check_gds(checks, path, design, die, signals, supplies, pads):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not checks.expect("GDS", tops == [design], f"top cells {tops}, not {design}"):
        return
    top = layout.top_cell()
    box = top.bbox().to_dtype(layout.dbu)
    checks.expect("GDS", abs(box.width() - (die[2] - die[0])) < 1e-3 and abs(box.height() - (die[3] - die[1])) < 1e-3,
                  f"size {box.width()} x {box.height()} um, not the die's")
    labels = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, text.x, text.y))
    names = Counter(label[0] for label in labels)
    checks.expect("GDS", sorted(n for n in names if n not in supplies) == sorted(signals),
                  "pin labels differ from the pinout's signal ports")
    checks.expect("GDS", all(names[n] == 1 for n in signals), "a signal port is labelled more than once")
    checks.expect("GDS", all(names[n] == count for n, count in supplies.items()),
                  "supply labels differ from the pinout's supply pads")
    off = [name for name, x, y in labels if not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in pads)]
    checks.expect("GDS", not off, f"labels off every bond pad: {' '.join(off[:8])}")
    print(f"GDS: top cell {design}, {box.width():.0f} x {box.height():.0f} um, {len(labels)} pad labels")


def check_netlist(checks, view, path, expected, ports):
    cells = Counter()
    found = {}
    for words in report(path):
        if words[0] == "cell":
            cells[words[1]] = int(words[2])
        elif words[0] == "port":
            found[words[1]] = words[2]
    checks.ports(view, found, ports)
    differ = sorted(m for m in set(cells) | set(expected) if cells[m] != expected[m])
    checks.expect(view, not differ, "cells by master differ from the DEF: "
                  + " ".join(f"{m} {cells[m]}/{expected[m]}" for m in differ[:6]))
    print(f"{view}: {sum(cells.values())} cells (DEF {sum(expected.values())}), {len(found)} ports")


def spef_ports(path):
    names, ports = {}, {}
    with open(path) as lines:
        section = None
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = names
            elif line.startswith("*PORTS"):
                section = ports
            elif line.startswith("*D_NET"):
                break
            elif line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif section is names and line.startswith("*"):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif section is ports and line.strip():
                key, direction = line.split()[:2]
                ports[names.get(key, key)] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[direction]
    return ports, unit


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_views.py VIEWS_DIR FINAL.def TOP.sv")
    views, def_path, rtl = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    design = os.environ.get("DESIGN", "spearmint_chip")
    checks = Checks()

    # the pinout against the top module
    signals, supplies = pinout()
    ports = rtl_ports(rtl, design)
    checks.expect("pinout", len(signals) == len(set(signals)), "a signal port stands twice")
    checks.expect("pinout", sorted(signals) == sorted(ports), "signal ports differ from the top module's")
    supply_ports = {name: "INOUT" for name in supplies}

    die, components = read_def(def_path)
    classes, sizes = lef_macros([os.environ["CELL_LEF"], os.environ["PAD_LEF"], os.environ["BONDPAD_LEF"]])
    bond_master = Path(os.environ["BONDPAD_LEF"]).stem
    width, height = sizes[bond_master]
    pads = [(x, y, x + width, y + height) for _, master, x, y in components if master == bond_master]
    checks.expect("DEF", len(pads) == len(signals) + sum(supplies.values()), "bond pads differ from the pinout")

    check_gds(checks, views / f"{design}.gds", design, die, signals, supplies, pads)

    # netlists, by master against the DEF
    everything = Counter(master for _, master, _, _ in components)
    logical = Counter(master for name, master, _, _ in components
                      if classes.get(master) not in PHYSICAL_CLASSES and not SPARE.match(name))
    check_netlist(checks, "LVS netlist", views / "check/lvs_netlist.txt", everything, {**ports, **supply_ports})
    check_netlist(checks, "netlist", views / "check/netlist.txt", logical, ports)

    # parasitics, with the corners' capacitance scales
    scales = {"slow": float(os.environ["MAX_RC_SCALE"]), "typ": 1.0, "fast": float(os.environ["MIN_RC_SCALE"])}
    for corner in CORNERS:
        found, unit = spef_ports(views / f"{design}_{corner}.spef")
        checks.ports(f"{corner} SPEF", found, ports)
        checks.expect(f"{corner} SPEF", unit == scales[corner], f"capacitance unit {unit}, not {scales[corner]} pF")
    print(f"SPEF: {len(found)} ports, capacitance units {' '.join(str(scales[c]) for c in CORNERS)} pF")

    # constraints: every port named exists, and the read-back gave no warning
    for mode in MODES:
        view = f"{mode} SDC"
        text = open(views / f"{design}_{mode}.sdc").read()
        named = set()
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
            named.update(group.strip("{}").split())
        unknown = [n for n in named if not any(re.fullmatch(re.escape(n).replace(r"\*", ".*"), p) for p in ports)]
        checks.expect(view, not unknown, f"ports not in the pinout: {' '.join(sorted(unknown)[:8])}")
        log = open(views / f"logs/check_sdc_{mode}.log").read()
        warnings = re.findall(r"^\[WARNING.*$", log.split("reading back ")[-1], re.M)
        checks.expect(view, not warnings, f"read back with {len(warnings)} warnings, first: {warnings[:1]}")
        clocks = [words[1] for words in report(views / f"check/sdc_{mode}.txt")]
        print(f"{view}: {len(named)} port names, clocks {' '.join(clocks)}")

    # abstract
    lef = report(views / "check/lef.txt")
    size = [float(n) for n in lef[0][1:]]
    checks.expect("LEF", size == [die[2] - die[0], die[3] - die[1]], f"size {size}, not the die's")
    pins = {}
    boxes = Counter()
    for words in lef[1:]:
        name, direction = words[1:3]
        pins[name] = direction
        box = tuple(float(n) for n in words[5:9])
        checks.expect("LEF", any(all(abs(a - b) < 1e-3 for a, b in zip(box, pad)) for pad in pads),
                      f"pin {name} off every bond pad")
        boxes[name] += 1
    checks.ports("LEF", pins, {**ports, **supply_ports})
    checks.expect("LEF", all(boxes[n] == 1 for n in signals) and all(boxes[n] == c for n, c in supplies.items()),
                  "pins do not match the bond pads one to one")
    print(f"LEF: {size[0]:.0f} x {size[1]:.0f} um, {len(pins)} pins on {sum(boxes.values())} bond pads")

    # Timing models, each with the bits of its ports. The latest clock-to-output time must fall from the slow
    # corner to the fast one, which a model written with several corners loaded did not.
    latest = {}
    for corner in CORNERS:
        view = f"{corner} Liberty"
        pins = {words[2]: words[3].upper() for words in report(views / f"check/liberty_{corner}.txt")}
        checks.ports(view, {name: pins[name] for name in pins if "[" in name or name in ports}, ports)
        text = open(views / f"{design}_{corner}.lib").read()
        delays = [float(n) for n in re.findall(r'cell_rise\(\w+\)\s*\{\s*values\("([-\d.eE]+)', text)]
        if checks.expect(view, delays, "no clock-to-output arc"):
            latest[corner] = max(delays)
    if len(latest) == len(CORNERS):
        checks.expect("Liberty", latest["slow"] > latest["typ"] > latest["fast"],
                      f"clock-to-output times not ordered by corner: {latest}")
    print("Liberty: latest output delay " + " ".join(f"{c} {d:.3f} ns" for c, d in latest.items()))

    for failure in checks.failures:
        print(f"check_views: {failure}")
    if checks.failures:
        sys.exit(f"check_views: {len(checks.failures)} failures")
    print("check_views: every view agrees with the pinout and the DEF")


if __name__ == "__main__":
    main()
