#!/usr/bin/env python3
"""Writes the design description of release 1.1: the patched RTL and bench under the ECO's build folder."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py design.json ECO_BUILD")
    design = json.load(open(sys.argv[1]))
    build = sys.argv[2].rstrip("/")
    design["files"] = [f"{build}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{build}/{path}" for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
