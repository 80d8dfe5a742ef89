#!/usr/bin/env python3
"""Splits the power of a sign-off power run by core unit and by kind of cell."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = "RM_IHPSG13_"
INDEX = re.compile(r"\[\d+\]")

# name rules for the cells that belong to no unit, in the order they are tried
GROUPS = [
    ("clock tree, leaf (clkbuf_leaf_*)", re.compile(r"^clkbuf_leaf_")),
    ("clock tree, upper levels (clkbuf_*)", re.compile(r"^clkbuf_")),
    ("spare cells (spare_*)", re.compile(r"^spare_")),
    ("repair and hold buffers", re.compile(r"^(rebuffer|fanout|hold|load_slew|max_cap)\d")),
    ("anonymous logic (_N_, remap*)", re.compile(r"^(_\d+_|remap\d+)$")),
    ("reset tree (reset_tree_*)", re.compile(r"^reset_tree_")),
    ("scan enable buffers (scan_en_buffer_*)", re.compile(r"^scan_en_buffer_")),
    ("scan lockups and output muxes", re.compile(r"^(scan_lockup_|u_scan_out_mux_)")),
    ("pads and pad ring", re.compile(r"^(u_pad_|IO_)")),
    ("fill, decap and antenna cells", re.compile(r"^(FILLER_|DECAP_|ANTENNA_|macro_diode_)")),
]
UNITS = (("_mw", "mW"), ("_ns", "ns"), ("_nj", "nJ"), ("_pf", "pF"), ("_ps", "ps"), ("_um2", "um2"),
         ("_um", "um"), ("_mv", "mV"), ("_pct", "%"), ("_percent", "%"), ("_s", "s"))
SPREAD = ("repair and hold buffers", "anonymous logic (_N_, remap*)")


def fail(message):
    sys.exit(f"power_units: {message}")


def unit_of(name):
    """Core unit of a hierarchical cell name, with generate indices folded, or None outside the core."""
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "u_core" if parts[0] == "u_core" else None
    first = INDEX.sub("[*]", parts[1])
    if first.startswith("g_") and parts[2].startswith("u_") and len(parts) > 3:
        return f"u_core.{first}.{parts[2]}"
    return f"u_core.{first}"


def group_of(name, cell):
    if cell.startswith(SRAM_CELL):
        return "SRAMs (RM_IHPSG13_*)"
    if cell == GATE_CELL:
        return f"clock gates ({GATE_CELL})"
    for label, rule in GROUPS:
        if rule.match(name):
            return label
    if name.startswith("u_core."):
        return unit_of(name)
    return "other"


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return rows


def read_liberty(paths):
    """Output pins of every cell, and the cells that hold state (flops and latches, not clock gates)."""
    outputs = defaultdict(set)
    state = set()
    for path in paths:
        cell = pin = None
        gating = False
        for line in open(path):
            words = re.match(r"\s*(cell|pin|bus|ff|latch|direction|clock_gating_integrated_cell)\s*[(:]\s*\"?([^\")\s;]*)", line)
            if not words:
                continue
            key, value = words.groups()
            if key == "cell":
                cell, pin, gating = value, None, False
            elif key in ("pin", "bus"):
                pin = value
            elif key == "direction" and cell and pin and value == "output":
                outputs[cell].add(pin)
            elif key == "clock_gating_integrated_cell":
                gating = True
                state.discard(cell)
            elif key in ("ff", "latch") and cell and not gating:
                state.add(cell)
    return outputs, state


def run_liberty(run):
    script = run / "power/power.tcl"
    if not script.is_file():
        fail(f"{script} is missing")
    libraries = re.search(r"set ::so::libs \[list (.*)\]", script.read_text())
    if not libraries:
        fail(f"no libraries in {script}")
    paths = [Path(path.strip('"')) for path in libraries.group(1).split()]
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
    return read_liberty(paths)


def read_netlist(path):
    """Cells of a flat structural netlist as {instance: (cell, [(pin, net), ...])}."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = open(path).read()
    start = text.find("\n wire ")
    if start < 0 or not text.startswith("module "):
        fail(f"{path}: not a flat netlist")
    cells = {}
    pin_rule = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")
    net_rule = re.compile(r"\\\S+ |[^\s,{}]+")
    for statement in text[start:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire ", "endmodule")):
            continue
        head = re.match(r"(\w+)\s+(\\\S+ |\S+)\s*\(", statement)
        if not head:
            fail(f"{path}: cannot read '{statement[:80]}'")
        pins = [(pin, [net.strip().lstrip("\\") for net in net_rule.findall(nets)])
                for pin, nets in pin_rule.findall(statement[head.end():])]
        cells[head.group(2).strip().lstrip("\\")] = (head.group(1), pins)
    return cells


def attribute(cells, names, liberty):
    """Majority unit of the flops (and SRAMs) that each named cell reaches first, going forward."""
    outputs, state = liberty
    # endpoints of one unit take neighbouring bits, so a unit is a slice of the reach mask
    endpoints = sorted((unit_of(name), name) for name, (cell, _) in cells.items()
                       if (cell in state or cell.startswith(SRAM_CELL)) and unit_of(name))
    bit = {name: index for index, (_, name) in enumerate(endpoints)}
    slices = {}
    for index, (unit, _) in enumerate(endpoints):
        low, _ = slices.get(unit, (index, index))
        slices[unit] = (low, index + 1)

    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins:
            if pin not in outputs.get(cell, ()):
                for net in nets:
                    loads[net].append(name)

    def through(name):
        cell = cells[name][0]
        return cell in outputs and cell not in state and not cell.startswith(SRAM_CELL)

    def after(name):
        cell, pins = cells[name]
        return [load for pin, nets in pins if pin in outputs[cell] for net in nets for load in loads[net]]

    # depth first, so each cell's reach is the union of its loads' reach; a loop is cut where it closes
    reach = {}
    active = set()
    for root in names:
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach or (name in active and not expanded):
                continue
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack += [(load, False) for load in after(name)
                          if load not in bit and load not in reach and load not in active and through(load)]
                continue
            mask = 0
            for load in after(name):
                if load in bit:
                    mask |= 1 << bit[load]
                else:
                    mask |= reach.get(load, 0)
            reach[name] = mask
            active.discard(name)

    owner = {}
    for name in names:
        mask = reach[name]
        if not mask:
            continue
        counts = {unit: ((mask >> low) & ((1 << (high - low)) - 1)).bit_count()
                  for unit, (low, high) in slices.items()}
        owner[name] = max(sorted(counts), key=counts.get)
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", type=Path, help="final netlist, to give the anonymous logic and repair buffers to units")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    report = args.run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    rows = read_instances(args.run / "power/instances.tsv")

    owner = {}
    if args.netlist:
        liberty = run_liberty(args.run)
        cells = read_netlist(args.netlist)
        spread = [name for name, cell, *_ in rows if group_of(name, cell) in SPREAD]
        missing = [name for name in spread if name not in cells]
        if missing:
            fail(f"{len(missing)} cells are not in {args.netlist}, such as {missing[0]}")
        owner = attribute(cells, spread, liberty)

    # sums per group: cells, mW for flops, other named cells and attributed logic
    table = defaultdict(lambda: defaultdict(float))
    parts = defaultdict(float)
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        kind = "cell"
        if group in SPREAD and name in owner:
            group, kind = owner[name], "logic"
        elif group.startswith("u_core") and FLOP_CELL.match(cell):
            kind = "flop"
        table[group][kind] += total * 1e3
        table[group][kind + "s"] += 1
        parts["internal"] += internal * 1e3
        parts["switching"] += switching * 1e3
        parts["leakage"] += leakage * 1e3
    total_mw = sum(row[kind] for row in table.values() for kind in ("flop", "cell", "logic"))

    lines = [f"power by unit, {args.run} ({total_mw:.3f} mW over {figures.get('workload_ns', 0):.0f} ns)", ""]
    header = f"{'group':40} {'cells':>7} {'mW':>8} {'%':>5}   {'flops':>6} {'flop mW':>8}   {'other':>6} {'other mW':>8}"
    if args.netlist:
        header += f"   {'logic':>6} {'logic mW':>8}"
    lines += [header, "-" * len(header)]
    units = sorted(group for group in table if group.startswith("u_core"))
    others = [label for label in [f"clock gates ({GATE_CELL})", "SRAMs (RM_IHPSG13_*)"] + [label for label, _ in GROUPS] + ["other"]
              if label in table]
    for group in units + others:
        row = table[group]
        mw = row["flop"] + row["cell"] + row["logic"]
        count = row["flops"] + row["cells"] + row["logics"]
        line = f"{group:40} {count:7.0f} {mw:8.3f} {100 * mw / total_mw:5.1f}"
        if group.startswith("u_core"):
            line += f"   {row['flops']:6.0f} {row['flop']:8.3f}   {row['cells']:6.0f} {row['cell']:8.3f}"
            if args.netlist:
                line += f"   {row['logics']:6.0f} {row['logic']:8.3f}"
        lines.append(line)
        if group == units[-1]:
            lines.append("")
    lines += ["-" * len(header), f"{'total':40} {len(rows):7d} {total_mw:8.3f} {100:5.1f}", ""]
    if args.netlist:
        left = sum(table[label]["cells"] for label in SPREAD)
        lines.append(f"Anonymous logic and repair buffers go to the unit owning most of the flops and SRAMs they reach "
                     f"first in {args.netlist}. Of these cells {len(owner)} were given to units, and {left:.0f} reach none, so they stay in their rows.")
    else:
        lines.append("Anonymous logic and repair buffers are not split by unit (no --netlist).")
    lines.append("")

    lines.append("report figures")
    for key, value in figures.items():
        unit = next((name for suffix, name in UNITS if key.endswith(suffix)), "")
        extra = ""
        if key.removesuffix("_power_mw") in parts:
            extra = f"   (cells: {parts[key.removesuffix('_power_mw')]:.3f})"
        lines.append(f"  {key:28} {value:12.3f} {unit}{extra}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)

    if abs(total_mw - figures["power_mw"]) > 0.01:
        fail(f"the cells add up to {total_mw:.3f} mW, the run reports {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
