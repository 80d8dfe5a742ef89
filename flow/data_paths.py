"""Table of the SRAM read paths for the specification, from the timer's report of every bit."""

import argparse
import csv
import hashlib
from collections import defaultdict

PATH_NAMES = {
    "LB0": "lane 0 head",
    "LB1": "lane 1 head",
    "LB2": "lane 2 head",
    "LB3": "lane 3 head",
    "OB0": "bank 0 read",
    "OB1": "bank 1 read",
    "EB0": "edge buffer 0 read",
    "EB1": "edge buffer 1 read",
    "EB2": "edge buffer 2 read",
    "EB3": "edge buffer 3 read",
}

# Edge buffer rows time each read bit to any endpoint, and their length runs only from the SRAM pin to the
# first cell.
BITS = {macro: 48 if macro.startswith("EB") else 64 for macro in PATH_NAMES}


def read_report(path):
    sources = {}
    lines = []
    with open(path) as report:
        for line in report:
            if line.startswith("#"):
                key, value = line[1:].strip().split(" ", 1)
                sources[key] = value
            else:
                lines.append(line)
    return sources, list(csv.DictReader(lines, delimiter="\t"))


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def register_name(pin):
    return pin.rsplit("/", 1)[0].split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("table")
    args = parser.parse_args()

    sources, rows = read_report(args.report)
    by_macro = defaultdict(list)
    for row in rows:
        by_macro[row["macro"]].append(row)
    if sorted(by_macro) != sorted(PATH_NAMES) or any(len(by_macro[macro]) != BITS[macro] for macro in BITS):
        raise SystemExit("data paths: the report does not hold every bit of each of " + " ".join(PATH_NAMES))

    table = [
        f".. from {sources['database']} (md5 {checksum(sources['database'])}),",
        f"   {sources['constraints']} and {sources['parasitics']}",
        ".. edge buffer lengths run from the SRAM pin to the first cell, the others over the whole path",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 9 14 24 8 9 6 8 11 11",
        "",
        "   * - path",
        "     - start (SRAM pin at x, y)",
        "     - end register",
        "     - routed length (um)",
        "     - every bit (um)",
        "     - cells",
        "     - setup slack (ns)",
        "     - SRAM at x, y (um)",
        "     - register at x, y (um)",
    ]
    for macro, name in PATH_NAMES.items():
        bits = by_macro[macro]
        worst = min(bits, key=lambda row: float(row["slack_ns"]))
        lengths = [float(row["length_um"]) for row in bits]
        pin = worst["start"].rsplit("/", 1)[1]
        table += [
            f"   * - {name}",
            f"     - {macro} ``{pin}`` ({float(worst['pin_x']):.0f}, {float(worst['pin_y']):.0f})",
            f"     - ``{register_name(worst['end'])}``",
            f"     - {float(worst['length_um']):,.0f}",
            f"     - {min(lengths):,.0f} to {max(lengths):,.0f}",
            f"     - {worst['cells']}",
            f"     - {float(worst['slack_ns']):+.3f}",
            f"     - {float(worst['macro_x']):.0f}, {float(worst['macro_y']):.0f} {worst['orient']}",
            f"     - {float(worst['register_x']):.0f}, {float(worst['register_y']):.0f}",
        ]

    with open(args.table, "w") as output:
        output.write("\n".join(table) + "\n")
    print("\n".join(table[4:]))


if __name__ == "__main__":
    main()
