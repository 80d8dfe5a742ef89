#!/usr/bin/env python3
"""Load rates of the clock gates, and change rates of the ungated registers, from a power run's activity."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_units import GATE_CELL, read_netlist, run_liberty, unit_of

SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\[\d+\]$")


def fail(message):
    sys.exit(f"load_rates: {message}")


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rates = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        # the loop that applies the settings closes the file
        if line.startswith("foreach {objects setter}"):
            break
        match = SETTING.match(line)
        try:
            if not match:
                raise ValueError
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
            float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    else:
        fail(f"{path} ends without the loop that applies it")
    return rates


def rate(rates, pin):
    if pin not in rates:
        fail(f"no activity for {pin}")
    return rates[pin]


def clocked_by(cells, outputs, state):
    """Flops and latches whose clock comes from a gate through buffers and inverters."""
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins:
            if pin not in outputs.get(cell, ()):
                for net in nets:
                    loads[net].append(name)
    reached = defaultdict(set)
    for name in cells:
        if cells[name][0] != GATE_CELL:
            continue
        stack = [name]
        seen = {name}
        while stack:
            cell, pins = cells[stack.pop()]
            for pin, nets in pins:
                if pin not in outputs.get(cell, ()):
                    continue
                for load in (load for net in nets for load in loads[net]):
                    if load in seen:
                        continue
                    seen.add(load)
                    kind = cells[load][0]
                    if kind in state:
                        reached[name].add(load)
                    elif kind != GATE_CELL and kind in outputs:
                        stack.append(load)
    return reached


def register_of(flop):
    return BIT.sub("", flop.split("$")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder with activity/activity.tcl and layout/final.v")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    rates = read_activity(args.run / "activity/activity.tcl")
    outputs, state = run_liberty(args.run)
    cells = read_netlist(args.run / "layout/final.v")
    gated = clocked_by(cells, outputs, state)
    lines = [f"load rates, {args.run}", ""]

    # clock gates
    gates = sorted(pin.removesuffix(".GCLK") for pin in rates if pin.endswith(".u_gate.GCLK"))
    for gate in gates:
        if cells.get(gate, ("",))[0] != GATE_CELL:
            fail(f"{gate} is not a {GATE_CELL} in layout/final.v")
    header = f"{'clock gate':58} {'unit':38} {'clock MHz':>9} {'load rate':>9} {'flops':>6}"
    lines += ["clock gates: load rate = GCLK rate / (2 x clock frequency at CLK)", header, "-" * len(header)]
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate in gates:
        clock = rate(rates, gate + ".CLK")
        load = rate(rates, gate + ".GCLK") / clock if clock else 0.0
        flops = gated[gate]
        owners = [unit_of(flop) for flop in flops if unit_of(flop)]
        unit = max(sorted(set(owners)), key=owners.count) if owners else unit_of(gate)
        lines.append(f"{gate.removesuffix('.u_gate'):58} {unit:38} {clock / 2e6:9.2f} {load:9.4f} {len(flops):6d}")
        total = per_unit[unit]
        total[0] += 1
        total[1] += len(flops)
        total[2] += load
        total[3] += load * len(flops)
    if not gates:
        lines.append("(no clock gates)")
    lines += ["", f"{'unit':58} {'gates':>5} {'flops':>6} {'sum':>8} {'per flop':>8}"]
    for unit, (count, flops, load, weighted) in sorted(per_unit.items()):
        lines.append(f"{unit:58} {count:5d} {flops:6d} {load:8.4f} {weighted / flops if flops else 0:8.4f}")
    lines.append("")

    # ungated registers
    behind = set().union(*gated.values()) if gated else set()
    registers = defaultdict(list)
    for name, (cell, _) in cells.items():
        if cell in state and unit_of(name) and name not in behind:
            clock = rate(rates, name + ".CLK")
            toggles = max(rates.get(name + ".Q", -1.0), rates.get(name + ".Q_N", -1.0))
            if toggles < 0:
                fail(f"no activity for {name}.Q")
            registers[unit_of(name), register_of(name)].append((clock / 2, toggles))
    lines += ["registers without a gate: change rate = fastest bit's Q toggles / clock frequency (a lower bound of the load rate)"]
    header = f"{'register':72} {'flops':>5} {'clock MHz':>9} {'change':>8}"
    table = [header, "-" * len(header)]
    units = defaultdict(lambda: [0, 0, 0.0, 0])
    for unit, register in sorted(registers):
        bits = registers[unit, register]
        frequency = max(clock for clock, _ in bits)
        # a register whose clock was idle over the span has no change rate
        change = max(toggles / clock for clock, toggles in bits if clock) if frequency else None
        shown = f"{change:8.4f}" if change is not None else f"{'-':>8}"
        table.append(f"{register:72} {len(bits):5d} {frequency / 1e6:9.2f} {shown}")
        total = units[unit]
        total[0] += 1
        total[1] += len(bits)
        if change is not None:
            total[2] += change * len(bits)
            total[3] += len(bits)
    summary = [f"{'unit':58} {'registers':>9} {'flops':>6} {'per flop':>8}"]
    for unit, (count, flops, weighted, clocked) in sorted(units.items()):
        summary.append(f"{unit:58} {count:9d} {flops:6d} {weighted / clocked if clocked else 0:8.4f}")
    summary.append(f"{'total':58} {sum(u[0] for u in units.values()):9d} {sum(u[1] for u in units.values()):6d}")
    lines += summary + [""] + table

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
