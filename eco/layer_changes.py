#!/usr/bin/env python3
"""Wire, via and fill shapes that the ECO takes out and puts in, by layer, from the release 1.0 and ECO DEFs."""
import collections
import re
import sys

ELEMENT = re.compile(r"(?:NEW|\+ ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)?((?: \( [^)]* \))+)(?: (RECT \( [^)]* \)|\S+))?")
VIA = re.compile(r"((?:Top)?Via\d)_\w*")


def section(text, name, path):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}", text, re.S)
    if not match:
        sys.exit(f"layer_changes: no {name} section in {path}")
    return match.group(1)


def wires(text, path):
    found = {}
    for statement in section(text, "NETS", path).split(";\n"):
        words = statement.split()
        if not words:
            continue
        shapes = collections.Counter()
        routed = " ".join(words).rstrip(" ;").partition("+ ROUTED")
        if routed[1]:
            for element in re.split(r" (?=NEW )", "+ ROUTED" + routed[2]):
                match = ELEMENT.fullmatch(element.strip())
                if not match:
                    sys.exit(f"layer_changes: can't read '{element.strip()}' of {words[1]} in {path}")
                layer, points, extra = match.groups()
                if extra and not extra.startswith("RECT"):
                    via = VIA.fullmatch(extra)
                    if not via:
                        sys.exit(f"layer_changes: unknown via {extra} of {words[1]} in {path}")
                    layer = via.group(1)
                shapes[(layer, points, extra)] += 1
        found[words[1]] = shapes
    return found


def fills(text, path):
    shapes = collections.Counter()
    layer = None
    for line in section(text, "FILLS", path).split("\n"):
        match = re.match(r"\s*- LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        for rect in re.findall(r"RECT \( [^)]* \) \( [^)]* \)", line):
            shapes[(layer, rect)] += 1
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_changes.py START.def FINAL.def")
    texts = [open(path).read() for path in sys.argv[1:]]
    start, final = (wires(text, path) for text, path in zip(texts, sys.argv[1:]))
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name in start.keys() | final.keys():
        before, after = start.get(name, collections.Counter()), final.get(name, collections.Counter())
        for (layer, *_), number in (before - after).items():
            counts[layer][0] += number
        for (layer, *_), number in (after - before).items():
            counts[layer][1] += number
    before, after = (fills(text, path) for text, path in zip(texts, sys.argv[1:]))
    for (layer, _), number in (before - after).items():
        counts[layer][2] += number
    for (layer, _), number in (after - before).items():
        counts[layer][3] += number
    print("layer wires_out wires_in fill_out fill_in")
    for layer in sorted(counts, key=lambda name: (re.sub(r"\d", "", name), name)):
        print(layer, *counts[layer])


if __name__ == "__main__":
    main()
