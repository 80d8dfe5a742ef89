#!/usr/bin/env python3
"""Writes the design description of release 1.1, or of a layout built from its netlist: the patched RTL and
bench under the ECO's build folder, and with --chains the chain file that the bench's test-mode run reads for
that layout's final netlist."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release 1.0 design description")
    parser.add_argument("build", help="the ECO's build folder")
    parser.add_argument("--chains", help="chain file of the netlist under test, in place of release 1.0's")
    args = parser.parse_args()
    design = json.load(open(args.design))
    build = args.build.rstrip("/")
    design["files"] = [f"{build}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{build}/{path}" for path in bench["files"]]
    if args.chains:
        named = [arg for arg in bench["plusargs"] if "+chains=" in arg]
        if len(named) != 1:
            raise SystemExit(f"design.py: {len(named)} runs name a chain file, 1 expected")
        old = next(word for word in named[0].split() if word.startswith("+chains="))[len("+chains="):]
        if old not in bench["data"]:
            raise SystemExit(f"design.py: the chain file {old} is not in the bench's data")
        bench["plusargs"] = [arg.replace(f"+chains={old}", f"+chains={args.chains}") for arg in bench["plusargs"]]
        bench["data"] = [args.chains if path == old else path for path in bench["data"]]
    print(json.dumps(design, indent=1))


if __name__ == "__main__":
    main()
