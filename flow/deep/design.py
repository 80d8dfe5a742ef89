#!/usr/bin/env python3
"""Writes the design description of release 3.0 from release 1.0's: the assembled RTL and the bench under the
deep build folder, the deep build's chain file, macros and bench sizes, and the bench runs of its own."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release 1.0 design description")
    parser.add_argument("build", help="the deep build folder")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="the deep build's own RTL files, of which those that release 1.0 lacks are added")
    parser.add_argument("--chains", required=True, help="chain file of the deep netlist, in place of release 1.0's")
    parser.add_argument("--macro", action="append", default=[], metavar="OLD=NEW",
                        help="a macro of release 1.0 and the one that replaces it")
    parser.add_argument("--sdc", nargs="*", default=[], help="the deep build's functional constraints")
    parser.add_argument("--plusargs", default="", help="plusargs added to every bench run")
    parser.add_argument("--runs", default="", help="bench runs of the deep build, separated by semicolons")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="a bench run of release 1.0 and the deep build's run in its place")
    args = parser.parse_args()
    design = json.load(open(args.design))
    build = args.build.rstrip("/")
    design["files"] = [f"{build}/{path}" for path in design["files"]]
    bench = design["bench"]

    # modules of the deep build alone, ahead of the core that holds them
    added = [f"{build}/rtl/{path.rsplit('/', 1)[-1]}" for path in args.sources]
    added = [path for path in added if path not in design["files"]]
    core = design["files"].index(f"{build}/rtl/spearmint_core.sv")
    design["files"][core:core] = added
    bench["files"] = [f"{build}/{path}" for path in bench["files"]]

    # chain file
    named = [arg for arg in bench["plusargs"] if "+chains=" in arg]
    if len(named) != 1:
        raise SystemExit(f"design.py: {len(named)} runs name a chain file, 1 expected")
    old = next(word for word in named[0].split() if word.startswith("+chains="))[len("+chains="):]
    if old not in bench["data"]:
        raise SystemExit(f"design.py: the chain file {old} is not in the bench's data")
    bench["plusargs"] = [arg.replace(f"+chains={old}", f"+chains={args.chains}") for arg in bench["plusargs"]]
    bench["data"] = [args.chains if path == old else path for path in bench["data"]]

    # macros
    for pair in args.macro:
        replaced, _, new = pair.partition("=")
        if replaced not in design["macros"] or not new:
            raise SystemExit(f"design.py: cannot replace macro {replaced} by '{new}'")
        design["macros"] = [new if name == replaced else name for name in design["macros"]]

    # constraints
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    # bench runs and sizes
    for pair in args.replace:
        replaced, _, new = pair.partition("=+")
        if replaced not in bench["plusargs"] or not new:
            raise SystemExit(f"design.py: cannot replace the bench run '{replaced}' by '+{new}'")
        bench["plusargs"] = [f"+{new}" if run == replaced else run for run in bench["plusargs"]]
    runs = [run.strip() for run in args.runs.split(";") if run.strip()]
    for run in runs:
        if run in bench["plusargs"]:
            raise SystemExit(f"design.py: the bench run '{run}' is listed twice")
    sizes = args.plusargs.strip()
    bench["plusargs"] = [f"{run} {sizes}".strip() for run in bench["plusargs"] + runs]
    print(json.dumps(design, indent=1))


if __name__ == "__main__":
    main()
