#!/usr/bin/env python3
"""Plans the spare-cell groups: sites that reach every flop, and the cells of each group."""
import json
import math
import sys

SITE_PITCH = 20.0
ROW_HEIGHT = 3.78
HALO = 40.0


def blocked(x, y, macros):
    return any(m[0] - HALO <= x <= m[2] + HALO and m[1] - HALO <= y <= m[3] + HALO for m in macros)


def main():
    needs_path, plan_path = sys.argv[1:3]
    needs = json.load(open(needs_path))
    reach = needs["reach"]
    flops = needs["flops"]
    macros = needs["macros"]
    rows = needs["rows"]

    # Candidate sites on a fine grid over the rows, clear of the macros' halos
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[2] for r in rows)
    y1 = max(r[3] for r in rows)
    candidates = []
    y = y0 + SITE_PITCH / 2
    while y < y1:
        x = x0 + SITE_PITCH / 2
        while x < x1:
            if not blocked(x, y, macros):
                candidates.append((x, y))
            x += SITE_PITCH
        y += SITE_PITCH

    # Greedy cover: the site that reaches most of the flops still uncovered, until none is left. The reach is
    # kept short of the rule to leave room for legalization.
    buckets = {}
    for index, (fx, fy) in enumerate(flops):
        buckets.setdefault((int(fx // reach), int(fy // reach)), []).append(index)

    def reached(site):
        cx, cy = int(site[0] // reach), int(site[1] // reach)
        found = []
        for i in range(cx - 1, cx + 2):
            for j in range(cy - 1, cy + 2):
                for index in buckets.get((i, j), []):
                    fx, fy = flops[index]
                    if math.hypot(fx - site[0], fy - site[1]) <= reach:
                        found.append(index)
        return set(found)

    cover = {site: reached(site) for site in candidates}
    uncovered = set(range(len(flops)))
    sites = []
    while uncovered:
        best = max(candidates, key=lambda s: len(cover[s] & uncovered))
        gained = cover[best] & uncovered
        if not gained:
            sys.exit(f"spares: {len(uncovered)} flops out of reach of every site")
        sites.append(best)
        uncovered -= gained

    # Cells of a group, in rounds of one of each kind, until the groups hold the share of cell area
    masters = needs["masters"]
    target = needs["share"] * needs["cell_area"] / len(sites)
    round_area = sum(masters.values())
    rounds = max(1, math.ceil(target / round_area))
    cells = [name for _ in range(rounds) for name in masters]
    total = rounds * round_area * len(sites)
    with open(plan_path, "w") as plan:
        plan.write("set spare_groups {\n")
        for index, (x, y) in enumerate(sorted(sites, key=lambda s: (s[1], s[0]))):
            plan.write(f"  {{{index} {x:.2f} {y:.2f} {{{' '.join(cells)}}}}}\n")
        plan.write("}\n")
    print(f"spares: {len(sites)} groups of {len(cells)} cells, {total:.0f} um2, "
          f"{100 * total / needs['cell_area']:.2f}% of {needs['cell_area']:.0f} um2 of cells")


if __name__ == "__main__":
    main()
