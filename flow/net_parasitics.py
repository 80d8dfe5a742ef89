#!/usr/bin/env python3
"""Resistance, capacitance and Elmore delay of nets in two SPEF files, side by side."""
import argparse
import collections
import statistics
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class Net:
    def __init__(self):
        self.driver = None
        self.sinks = []
        # capacitance at each node, coupling included as if grounded
        self.ground = collections.Counter()
        self.coupled = 0.0
        self.resistors = []

    def capacitance(self):
        return sum(self.ground.values())

    def resistance(self):
        return sum(ohms for _, _, ohms in self.resistors)

    # Worst Elmore delay from the driver to a sink, with coupling counted as grounded on the net's own node.
    # Resistors that close a loop are left out.
    def elmore(self):
        if self.driver is None or not self.resistors:
            return 0.0
        links = collections.defaultdict(list)
        for first, second, ohms in self.resistors:
            links[first].append((second, ohms))
            links[second].append((first, ohms))
        parent = {self.driver: (None, 0.0)}
        order = [self.driver]
        for node in order:
            for other, ohms in links[node]:
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        below = dict(self.ground)
        for node in reversed(order):
            up, _ = parent[node]
            if up is not None:
                below[up] = below.get(up, 0.0) + below.get(node, 0.0)
        delay = {self.driver: 0.0}
        for node in order[1:]:
            up, ohms = parent[node]
            delay[node] = delay[up] + ohms * below.get(node, 0.0) * 1e-3
        return max((delay.get(sink, 0.0) for sink in self.sinks), default=0.0)


def read_spef(path, wanted):
    names, nets = {}, {}
    scale = {"C": 1.0, "R": 1.0}
    section = None
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if word in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    sys.exit(f"{path}:{number}: unreadable unit: {line.rstrip()}")
                scale[word[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif word == "*NAME_MAP":
                section = "names"
            elif word == "*D_NET":
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = Net() if wanted is None or name in wanted else None
                if net is not None:
                    nets[name] = net
                section = None
            elif word in ("*CONN", "*CAP", "*RES"):
                section = word
            elif word == "*END":
                net, section = None, None
            elif section == "names" and word.startswith("*") and len(fields) == 2:
                names[word] = fields[1].replace("\\", "")
            elif section == "*CONN" and word in ("*I", "*P") and len(fields) >= 3:
                if net is None:
                    continue
                node, direction = fields[1], fields[2]
                if (word == "*I" and direction == "O") or (word == "*P" and direction == "I"):
                    net.driver = node
                else:
                    net.sinks.append(node)
            elif section == "*CAP" and len(fields) in (3, 4):
                if net is None:
                    continue
                value = float(fields[-1]) * scale["C"]
                net.ground[fields[1]] += value
                if len(fields) == 4:
                    net.coupled += value
            elif section == "*RES" and len(fields) == 4:
                if net is not None:
                    net.resistors.append((fields[1], fields[2], float(fields[3]) * scale["R"]))
            elif section in ("*CONN", "*CAP", "*RES"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not nets and wanted is None:
        sys.exit(f"{path}: no net read")
    # node names use the map too, so that drivers and sinks match the resistors
    for net in nets.values():
        net.driver = unmapped(net.driver, names) if net.driver else None
        net.sinks = [unmapped(sink, names) for sink in net.sinks]
        net.ground = collections.Counter({unmapped(node, names): c for node, c in net.ground.items()})
        net.resistors = [(unmapped(a, names), unmapped(b, names), ohms) for a, b, ohms in net.resistors]
    return nets


def unmapped(node, names):
    head, colon, tail = node.partition(":")
    return names.get(head, head) + colon + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="SPEF, for example the flow's")
    parser.add_argument("second", help="SPEF, for example sign-off's")
    parser.add_argument("nets", nargs="*", help="nets to list; none gives totals over every common net")
    parser.add_argument("--nets-file", help="file with one net a line")
    args = parser.parse_args()

    wanted = set(args.nets)
    if args.nets_file:
        with open(args.nets_file) as lines:
            wanted |= {line.strip() for line in lines if line.strip()}
    first = read_spef(args.first, wanted or None)
    second = read_spef(args.second, wanted or None)
    missing = sorted(name for name in wanted if name not in first or name not in second)
    if missing:
        sys.exit(f"{len(missing)} nets missing from one file, first {missing[0]}")

    common = sorted(wanted) if wanted else sorted(set(first) & set(second))
    if wanted:
        print(f"{'net':40} {'C1 fF':>8} {'C2 fF':>8} {'C1/C2':>6} {'R1 ohm':>8} {'R2 ohm':>8} {'R1/R2':>6} "
              f"{'T1 ps':>7} {'T2 ps':>7}")
    sums = [0.0] * 6
    ratios = []
    for name in common:
        a, b = first[name], second[name]
        row = (a.capacitance(), b.capacitance(), a.resistance(), b.resistance(), a.elmore(), b.elmore())
        sums = [total + value for total, value in zip(sums, row)]
        if b.capacitance() > 0:
            ratios.append(a.capacitance() / b.capacitance())
        if wanted:
            print(f"{name:40} {row[0]:8.2f} {row[1]:8.2f} {ratio(row[0], row[1]):>6} {row[2]:8.1f} {row[3]:8.1f} "
                  f"{ratio(row[2], row[3]):>6} {row[4]:7.2f} {row[5]:7.2f}")
    print(f"{len(common)} nets: C {sums[0] / 1e3:.2f} and {sums[1] / 1e3:.2f} pF ({ratio(sums[0], sums[1])}), "
          f"R {sums[2] / 1e6:.3f} and {sums[3] / 1e6:.3f} Mohm ({ratio(sums[2], sums[3])}), "
          f"Elmore {sums[4]:.1f} and {sums[5]:.1f} ps ({ratio(sums[4], sums[5])}), "
          f"median C ratio {statistics.median(ratios):.3f}")


def ratio(a, b):
    return f"{a / b:.3f}" if b else "-"


if __name__ == "__main__":
    main()
