#!/usr/bin/env python3
"""Puts the wires of the changed nets, routed in a scratch copy, into the edited layout's DEF."""
import re
import sys


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if match:
            current = match.group(1)
            found[current] = [index, index]
        if current is not None:
            found[current][1] = index
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: splice_routes.py EDITED.def ROUTED.def CHANGED_NETS BRANCHES OUT.def")
    edited = open(sys.argv[1]).read().split("\n")
    routed = open(sys.argv[2]).read().split("\n")
    records = [line.split() for line in open(sys.argv[3]) if line.strip()]
    kinds = {record[0]: record[1] for record in records}
    changed = [name for name, kind in kinds.items() if kind not in ("tapped", "cut")]
    branched = sorted(record[0] for record in records if record[1] in ("tapped", "cut") and len(record) > 3)
    branches = dict(line.split() for line in open(sys.argv[4]) if line.strip())
    if sorted(branches.values()) != branched:
        sys.exit("splice_routes: the branches do not match the tapped and cut nets")

    # vias that the router defined for the new wires
    via_start, via_end = section(edited, "VIAS")
    edited_vias = entries(edited, via_start, via_end)
    new_vias = []
    if any(re.match(r"^VIAS \d+ ;", line) for line in routed):
        start, end = section(routed, "VIAS")
        for name, (first, last) in entries(routed, start, end).items():
            text = routed[first:last + 1]
            if name in edited_vias:
                old_first, old_last = edited_vias[name]
                if edited[old_first:old_last + 1] != text:
                    sys.exit(f"splice_routes: via {name} differs between the two layouts")
                continue
            new_vias.extend(text)

    # wires of the changed nets
    net_start, net_end = section(edited, "NETS")
    edited_nets = entries(edited, net_start, net_end)
    start, end = section(routed, "NETS")
    routed_nets = entries(routed, start, end)
    replace = {}
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"splice_routes: net {name} is missing from one of the layouts")
        first, last = routed_nets[name]
        text = routed[first:last + 1]
        old_first, old_last = edited_nets[name]
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(edited[old_first:old_last + 1]).split("+")[0])
        new_pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0])
        if sorted(pins) != sorted(new_pins):
            sys.exit(f"splice_routes: net {name} has other pins in the routed copy")
        replace[old_first] = (old_last, text)

    # A tapped or cut net keeps its wires, and its branch's wires are added to them
    for branch, name in branches.items():
        if branch not in routed_nets or name not in edited_nets:
            sys.exit(f"splice_routes: branch {branch} of {name} is missing")
        first, last = routed_nets[branch]
        text = "\n".join(routed[first:last + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"splice_routes: branch {branch} of {name} has no wires")
        wires = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        wires = re.split(r"\n\s*\+ ", wires)[0]
        old_first, old_last = edited_nets[name]
        old_text = "\n".join(edited[old_first:old_last + 1]).rstrip()
        if not old_text.endswith(";") or "+ ROUTED" not in old_text:
            sys.exit(f"splice_routes: net {name} has no wires to add to")
        merged = old_text[:-1].rstrip() + "\n      NEW" + wires + " ;"
        replace[old_first] = (old_last, merged.split("\n"))

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
            continue
        line = edited[index]
        if index == via_start and new_vias:
            count = int(line.split()[1]) + sum(1 for text in new_vias if re.match(r"^\s*- ", text))
            out.append(f"VIAS {count} ;")
        elif index == via_end and new_vias:
            out.extend(new_vias)
            out.append(line)
        else:
            out.append(line)
        index += 1
    open(sys.argv[5], "w").write("\n".join(out))
    via_count = sum(1 for text in new_vias if re.match(r"^\s*- ", text))
    print(f"splice_routes: {len(changed)} nets routed again, {len(branches)} branches added, {via_count} vias")


if __name__ == "__main__":
    main()
