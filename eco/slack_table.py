#!/usr/bin/env python3
"""Table of the slack through each net that the ECO changed: the flow's reading and sign-off's parasitics,
before and after the change, worst over the modes."""
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            raise SystemExit(f"slack_table: {path} has a line without a slack: {line.strip()}")
        slacks[words[0]] = None if words[1] in ("-", "absent") else float(words[1])
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: slack_table.py ECO_NETS FLOW_TIMING SLACKS_DIR MODE...")
    kinds = {}
    for line in open(sys.argv[1]):
        words = line.split()
        kinds[words[0]] = words[1]
    flow = {}
    for line in open(sys.argv[2]):
        if line.startswith("#"):
            continue
        name, setup, hold = line.split()
        flow[name] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    folder = Path(sys.argv[3])
    modes = sys.argv[4:]
    table = {}
    for side in ("before", "after"):
        for corner in ("slow", "fast"):
            files = [read_slacks(folder / f"{side}_{mode}_{corner}.txt") for mode in modes]
            for name in kinds:
                missing = [mode for mode, slacks in zip(modes, files) if name not in slacks]
                if missing:
                    sys.exit(f"slack_table: {name} is missing from the {side} {corner} runs of {missing}")
                table[(name, side, corner)] = worst(slacks[name] for slacks in files)

    rows = []
    for name, kind in kinds.items():
        flow_setup, flow_hold = flow.get(name, (None, None))
        rows.append((name, kind, flow_setup, table[(name, "before", "slow")], table[(name, "after", "slow")],
                     flow_hold, table[(name, "before", "fast")], table[(name, "after", "fast")]))
    timed = [row for row in rows if row[4] is not None or row[7] is not None]
    untimed = [row for row in rows if row[4] is None and row[7] is None]
    timed.sort(key=lambda row: (row[4] if row[4] is not None else 1e9))
    print("# slack through each changed net (ns): setup at the slow corner, hold at the fast corner, worst over the")
    print(f"# modes {' '.join(modes)}; flow = the ECO stage's own extraction, func only; before/after = sign-off's")
    print("# parasitics of release 1.0 and of the ECO layout; - = no timed path (ties, or a net new in release 1.1)")
    print(f"{'net':58s} {'kind':9s} {'setup':>7s} {'before':>7s} {'after':>7s} {'hold':>7s} {'before':>7s} {'after':>7s}")
    print(f"{'':58s} {'':9s} {'flow':>7s} {'':>7s} {'':>7s} {'flow':>7s} {'':>7s} {'':>7s}")
    for name, kind, *values in timed:
        print(f"{name:58s} {kind:9s} " + " ".join(f"{show(value):>7s}" for value in values))
    print(f"# {len(untimed)} changed nets without a timed path: " + " ".join(row[0] for row in untimed))


if __name__ == "__main__":
    main()
