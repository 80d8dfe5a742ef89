#!/usr/bin/env python3
"""Cell density and congested gcell edges in each strip of the deep floorplan, west, centre and east."""
import json
import re
import sys
from collections import Counter

NOT_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "RM_IHPSG13", "sg13g2_fill",
             "sg13g2_decap")


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in m.groups())
        rows.append((x / units, y / units, (x + nx * sx) / units, y / units + 3.78))
    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(NOT_CELLS):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if not place or words[2] not in sizes:
            continue
        w, h = sizes[words[2]]
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells.append((x + w / 2, y + h / 2, w * h, words[1].replace("\\", "")))
    return rows, cells


def read_congestion(path):
    edges = []
    text = open(path).read() if path else ""
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        edges.append(((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, int(usage) - int(capacity)))
    return edges


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    plan_path, def_path, congestion_path, cell_lef = sys.argv[1:5]
    plan = json.load(open(plan_path))
    core = plan["core"]
    rows, cells = read_def(def_path, lef_sizes(cell_lef))
    edges = read_congestion(congestion_path)

    # slabs north to south between the macro rows, and columns by the widest macros of each side
    levels = sorted({(m["y"], m["y"] + m["height"]) for m in plan["macros"]}, reverse=True)
    bounds = [core[3]]
    for bottom_top in levels:
        bounds += [bottom_top[1], bottom_top[0]]
    bounds.append(core[1])
    strip_names = list(plan["strips"])
    slabs = []
    for k in range(len(bounds) - 1):
        top, bottom = bounds[k], bounds[k + 1]
        if top - bottom < 1e-6:
            continue
        name = strip_names[k // 2] if k % 2 == 0 else f"beside row {k // 2}"
        slabs.append((name, bottom, top))
    west = max(m["x"] + m["width"] for m in plan["macros"] if m["column"] == "west")
    east = min(m["x"] for m in plan["macros"] if m["column"] == "east")
    columns = (("west", core[0], west), ("centre", west, east), ("east", east, core[2]))

    print(f"{'region':<26} {'rows um2':>10} {'cells um2':>10} {'density':>8} {'edges over':>10} {'worst':>6}"
          "  most cells")
    for name, bottom, top in slabs:
        for column, left, right in columns:
            free = sum(overlap(r[0], r[2], left, right) * overlap(r[1], r[3], bottom, top) for r in rows)
            inside = [c for c in cells if left <= c[0] < right and bottom <= c[1] < top]
            area = sum(c[2] for c in inside)
            over = [e[2] for e in edges if left <= e[0] < right and bottom <= e[1] < top]
            if free < 1.0 and not inside:
                continue
            units = Counter()
            for c in inside:
                units[unit(c[3])] += c[2]
            top_units = ", ".join(f"{u} {100 * a / area:.0f}%" for u, a in units.most_common(3)) if area else ""
            density = f"{100 * area / free:.1f}%" if free > 0 else "-"
            print(f"{name + ', ' + column:<26} {free:>10.0f} {area:>10.0f} {density:>8} {len(over):>10} "
                  f"{max(over, default=0):>6}  {top_units}")
    print(f"{len(edges)} gcell edges over their adjusted capacity in all")


if __name__ == "__main__":
    main()
