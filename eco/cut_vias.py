#!/usr/bin/env python3
"""Cuts nets from lost pins in the edited layout's DEF. Each cut takes out the Via1 onto the pin and what is
stacked on it at the same point on Metal2 (a patch and a Via2), so that the pin is free for its new net."""
import re
import sys

ELEMENT = re.compile(r"^(\s*)(NEW|\+ ROUTED) (\S+) \( (\S+) (\S+) \)(.*?)( ;)?\s*$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_vias.py EDITED.def CUTS OUT.def")
    lines = open(sys.argv[1]).read().split("\n")
    cuts = [line.split() for line in open(sys.argv[2]) if line.strip()]
    for cut in cuts:
        if len(cut) != 4:
            sys.exit(f"cut_vias: can't read cut {' '.join(cut)}")

    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    heads = {}
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if match:
            current = match.group(1)
            heads[current] = [index, index]
        if current is not None:
            heads[current][1] = index

    removed = set()
    for net, via, x, y in cuts:
        if net not in heads:
            sys.exit(f"cut_vias: net {net} is not in the layout")
        first, last = heads[net]
        elements = {i: ELEMENT.match(lines[i]) for i in range(first, last + 1)}
        elements = {i: match for i, match in elements.items() if match}
        at_point = {i: match for i, match in elements.items() if (match.group(4), match.group(5)) == (x, y)}
        vias = [i for i, match in at_point.items() if match.group(3) == "Metal1" and match.group(6).strip() == via]
        if len(vias) != 1:
            sys.exit(f"cut_vias: {len(vias)} vias {via} at ({x} {y}) on net {net}, expected one")
        stacked = []
        for i, match in at_point.items():
            layer, rest = match.group(3), match.group(6).strip()
            if layer == "Metal2" and (rest.startswith("RECT") or rest.startswith("Via2")):
                stacked.append(i)
            elif layer in ("Metal1", "Metal2") and i not in vias:
                sys.exit(f"cut_vias: net {net} has a wire from ({x} {y}) on {layer}, which the cut would leave")
        for i in vias + stacked:
            removed.add(i)

    # The first element left in a net opens its wiring, and the last one closes the statement.
    for net, (first, last) in heads.items():
        kept = [i for i in range(first, last + 1) if ELEMENT.match(lines[i]) and i not in removed]
        gone = [i for i in range(first, last + 1) if i in removed]
        if not gone:
            continue
        if not kept:
            sys.exit(f"cut_vias: net {net} would keep no wire")
        if any(ELEMENT.match(lines[i]).group(2) == "+ ROUTED" for i in gone):
            lines[kept[0]] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", lines[kept[0]])
        if any(ELEMENT.match(lines[i]).group(7) for i in gone):
            lines[kept[-1]] = lines[kept[-1]].rstrip() + " ;"

    out = [line for index, line in enumerate(lines) if index not in removed]
    open(sys.argv[3], "w").write("\n".join(out))
    print(f"cut_vias: {len(cuts)} pins cut off, {len(removed)} wire elements taken out")


if __name__ == "__main__":
    main()
