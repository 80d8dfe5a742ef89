#!/usr/bin/env python3
"""The flow's metal fill rules cut down to the layers that an ECO may fill."""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: fill_rules.py RULES.json LAYER...")
    rules = json.load(open(sys.argv[1]))
    missing = [layer for layer in sys.argv[2:] if layer not in rules["layers"]]
    if missing:
        sys.exit(f"fill_rules: no rules for {' '.join(missing)}")
    rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in sys.argv[2:]}
    json.dump(rules, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
