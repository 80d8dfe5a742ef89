#!/usr/bin/env python3
"""Nets whose connections or wires differ between the release 1.0 layout and the ECO's, held to the ECO's own
list, and whether the metal fill differs too."""
import re
import sys


def section(text, name, path):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}", text, re.S)
    if not match:
        sys.exit(f"count_rerouted: no {name} section in {path}")
    return match.group(1)


def nets(text, path):
    found = {}
    for statement in section(text, "NETS", path).split(";\n"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"count_rerouted: can't read '{statement.strip()[:60]}' in {path}")
        found[words[1]] = " ".join(words)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: count_rerouted.py START.def FINAL.def ECO_NETS")
    texts = [open(path).read() for path in sys.argv[1:3]]
    start, final = (nets(text, path) for text, path in zip(texts, sys.argv[1:3]))
    fills = [sorted(section(text, "FILLS", path).split("\n")) for text, path in zip(texts, sys.argv[1:3])]
    plan = {line.split()[0] for line in open(sys.argv[3]) if line.strip()}

    changed = {name for name in start.keys() | final.keys() if start.get(name) != final.get(name)}
    print(f"rerouted nets: {len(changed)} differ, {len(plan)} in the ECO's list; "
          f"metal fill {'differs' if fills[0] != fills[1] else 'is the same'}")
    failed = False
    for name in sorted(changed - plan):
        print(f"  changed but not in the ECO's list: {name}")
        failed = True
    for name in sorted(plan - changed):
        print(f"  in the ECO's list but unchanged: {name}")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
