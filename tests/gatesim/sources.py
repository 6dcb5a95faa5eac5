#!/usr/bin/env python3
"""Gate-level source list"""

import argparse
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def modules_in(path):
    with open(path) as stream:
        return {match.group(1) for match in map(MODULE.match, stream) if match}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description in JSON")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    netlist_modules = modules_in(args.netlist)
    if top not in netlist_modules:
        sys.exit(f"gatesim: FAIL {args.netlist} does not define {top}")

    # keep the RTL of every module the netlist leaves open
    sources = []
    for path in design["files"]:
        defined = modules_in(path)
        taken = defined & netlist_modules
        if taken:
            print(f"gatesim: {path} left out, the netlist defines {' '.join(sorted(taken))}", file=sys.stderr)
            continue
        sources.append(path)
    if not sources or not sources[0].endswith("_pkg.sv"):
        sys.exit("gatesim: FAIL the design list does not start with its package")

    sources += args.model + [args.netlist] + design["bench"]["files"]
    print("\n".join(sources))


if __name__ == "__main__":
    main()
