#!/usr/bin/env python3
"""Finds clock wiring that passes over an SRAM in a routed DEF, where the clock could not be buffered."""
import os
import re
import sys

PIN_ACCESS = 5.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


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
        sys.exit("usage: check_clock_routes.py ROUTED.def")
    try:
        sizes = lef_sizes(os.environ["SRAM_LEFS"].split())
    except KeyError as missing:
        sys.exit(f"check_clock_routes: {missing} is not set, so nothing was checked")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) >= 3 and words[2] in sizes:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            width, height = sizes[words[2]]
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            macros.append((words[1], x, y, x + width, y + height))

    nets = text[text.index("\nNETS"):text.index("END NETS")]
    over = {}
    clock_nets = 0
    for entry in nets.split(";\n")[1:]:
        if "+ USE CLOCK" not in entry:
            continue
        clock_nets += 1
        name = entry.split()[1]
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            points = POINT.findall(statement.split("RECT")[0])
            last = None
            for px, py in points:
                x = last[0] if px == "*" else int(px) / units
                y = last[1] if py == "*" else int(py) / units
                if last is not None:
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    for macro, mx0, my0, mx1, my1 in macros:
                        # length of the segment strictly inside the macro outline
                        if y0 > my0 and y1 < my1 and x1 > mx0 and x0 < mx1:
                            length = min(x1, mx1) - max(x0, mx0)
                        elif x0 > mx0 and x1 < mx1 and y1 > my0 and y0 < my1:
                            length = min(y1, my1) - max(y0, my0)
                        else:
                            continue
                        if length > 0:
                            over.setdefault(name, [0.0, macro])[0] += length
                last = (x, y)
    # The wire that reaches an SRAM's own clock pin enters its outline by a few microns.
    over = {name: value for name, value in over.items() if value[0] > PIN_ACCESS}
    print(f"clock routes: {clock_nets} clock nets, {len(over)} with wire over an SRAM beyond its pins, "
          f"{sum(v[0] for v in over.values()):.0f} um in all")
    for name, (length, macro) in sorted(over.items(), key=lambda item: -item[1][0])[:10]:
        print(f"  {name}: {length:.0f} um over {macro}")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
