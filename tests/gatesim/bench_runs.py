#!/usr/bin/env python3
"""Gate-level bench runs"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description in JSON")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed of every run")
    parser.add_argument("--repeat", nargs="*", default=[], help="tests run again with the seeds of --repeat-seeds")
    parser.add_argument("--repeat-seeds", nargs="*", type=int, default=[], help="seeds of the repeated tests")
    parser.add_argument("--only", nargs="*", default=[], help="keep these tests alone")
    args = parser.parse_args()

    # one line per run: name, simulator seed, plusargs
    runs = []
    for plusargs in json.load(open(args.design))["bench"]["plusargs"]:
        words = plusargs.split()
        names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            sys.exit(f"gatesim: FAIL no single +test in '{plusargs}'")
        runs.append((names[0], plusargs))
    known = {name for name, _ in runs}
    for name in args.repeat + args.only:
        if name not in known:
            sys.exit(f"gatesim: FAIL the bench has no run named {name}")

    for name, plusargs in runs:
        if args.only and name not in args.only:
            continue
        seeds = [args.seed] + (args.repeat_seeds if name in args.repeat else [])
        for seed in seeds:
            print(f"{name} {seed} {plusargs} +period_ns=1")


if __name__ == "__main__":
    main()
