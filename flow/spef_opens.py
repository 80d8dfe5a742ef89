#!/usr/bin/env python3
"""Nets whose pins the extraction leaves in more than one piece.

Reads a SPEF and prints the name of every net whose *CONN pins are not all joined through its *RES
elements, one a line. A net with no *RES section at all is not listed, since the flow leaves nets without
wire out of the extraction on purpose.
"""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    names = {}
    section = None
    net = None
    pins = []
    edges = []
    opens = []

    def finish():
        if net is None or not edges:
            return
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in edges:
            parent[find(a)] = find(b)
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            opens.append(names.get(net, net))

    with open(sys.argv[1]) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                section = "net"
                net = fields[1]
                pins = []
                edges = []
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES"):
                section = key
            elif key == "*END":
                finish()
                net = None
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))
    for name in opens:
        print(name)
    if section not in (None, "names"):
        sys.exit(f"{sys.argv[1]}: ends inside a net")


if __name__ == "__main__":
    main()
