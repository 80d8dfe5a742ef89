#!/usr/bin/env python3
"""Setup and hold slack of the flow against sign-off's, on sign-off's worst endpoints of a mode."""
import argparse
import statistics
import sys


def signoff_slacks(table, side, check, ports):
    checks = {check, f"output {check}"} if ports else {check}
    slacks = {}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] not in checks:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def flow_slacks(report, check):
    slacks = {}
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{report}:{number}: unreadable line: {line.rstrip()}")
            if fields[0] == check:
                slacks[fields[1]] = min(float(fields[2]), slacks.get(fields[1], float(fields[2])))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_run", help="folder of a sign-off run")
    parser.add_argument("mode")
    parser.add_argument("flow_report", help="file from flow/endpoints.tcl")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--checks", nargs="+", choices=("setup", "hold"), default=["setup", "hold"])
    parser.add_argument("--ports", action="store_true", help="count sign-off's output port checks as endpoints too")
    parser.add_argument("--list", action="store_true", help="print every endpoint compared")
    parser.add_argument("--within", type=float,
                        help="fail when the flow reads any endpoint more than this (ns) from sign-off, either way")
    args = parser.parse_args()

    failed = False
    rows = []
    print(f"{'check':6} {'ends':>5} {'sign-off worst':>15} {'flow worst':>11} {'mean diff':>10} "
          f"{'most optimistic':>16} {'most pessimistic':>17}")
    for check, side, corner in (("setup", "max", args.slow), ("hold", "min", args.fast)):
        if check not in args.checks:
            continue
        reference = signoff_slacks(f"{args.signoff_run}/timing/{args.mode}/{corner}/sta.tsv", side, check, args.ports)
        flow = flow_slacks(args.flow_report, check)
        if not reference or not flow:
            sys.exit(f"no {check} slack read for mode {args.mode}")
        worst = sorted(reference, key=reference.get)[:args.count]
        missing = [end for end in worst if end not in flow]
        if missing:
            print(f"{check}: {len(missing)} of sign-off's worst endpoints are not in the flow's report, "
                  f"first {missing[0]}")
            failed = True
            worst = [end for end in worst if end in flow]
            if not worst:
                sys.exit(1)
        differences = [flow[end] - reference[end] for end in worst]
        print(f"{check:6} {len(worst):5d} {min(reference[e] for e in worst):15.3f} "
              f"{min(flow[e] for e in worst):11.3f} {statistics.mean(differences):10.3f} "
              f"{max(differences):16.3f} {min(differences):17.3f}")
        rows += [(check, end, reference[end], flow[end]) for end in worst]
        if args.within is not None and max(abs(value) for value in differences) > args.within:
            print(f"{check}: the flow reads {max(abs(value) for value in differences):.3f} ns from sign-off, "
                  f"more than {args.within:.3f}")
            failed = True

    if args.list:
        print()
        print(f"{'check':6} {'sign-off':>9} {'flow':>9} {'diff':>7}  endpoint")
        for check, end, reference, flow in rows:
            print(f"{check:6} {reference:9.3f} {flow:9.3f} {flow - reference:7.3f}  {end}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
