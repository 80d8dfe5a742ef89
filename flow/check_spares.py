#!/usr/bin/env python3
"""Holds the spare-cell groups of a placed DEF to their share of the standard-cell area and their reach."""
import math
import os
import re
import sys
from collections import defaultdict

NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "RM_IHPSG13")
SPARE = re.compile(r"^spare_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_low_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")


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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_spares.py PLACED.def")
    try:
        share = float(os.environ["SPARE_MIN_SHARE"])
        reach = float(os.environ["SPARE_MAX_REACH"])
        sizes = lef_sizes([os.environ["CELL_LEF"]])
    except KeyError as missing:
        sys.exit(f"check_spares: {missing} is not set, so nothing was checked")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # A spare that an ECO has connected, on any pin but its clock, counts as logic.
    used = set()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in nets.split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or TIE_NET.match(words[1]):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if SPARE.match(instance) and pin != "CLK":
                used.add(instance)
    logic_area = 0.0
    groups = defaultdict(list)
    spare_area = 0.0
    flops = []
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master.startswith(NOT_LOGIC) or master not in sizes:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"check_spares: {name} is not placed")
        width, height = sizes[master]
        x = int(place.group(1)) / units + width / 2
        y = int(place.group(2)) / units + height / 2
        spare = SPARE.match(name)
        if spare and name not in used:
            groups[spare.group(1)].append((x, y))
            spare_area += width * height
        else:
            logic_area += width * height
            if FLOP.match(master):
                flops.append((name, x, y))

    failures = []
    if not groups:
        failures.append("no spare cells")
    centres = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
               for cells in groups.values()]
    figure = spare_area / logic_area if logic_area else 0.0
    if figure < share:
        failures.append(f"spare cells take {100 * figure:.2f}% of the standard-cell area, under {100 * share:.1f}%")
    farthest = (0.0, None)
    for name, x, y in flops:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > reach:
        failures.append(f"flop {farthest[1]} lies {farthest[0]:.0f} um from the nearest spare group, over {reach:.0f}")
    print(f"spares: {len(groups)} groups, {spare_area:.0f} um2 ({len(used)} cells used by an ECO), {100 * figure:.2f}% of {logic_area:.0f} um2 of "
          f"standard cells; farthest flop {farthest[0]:.0f} um from a group ({len(flops)} flops)")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
