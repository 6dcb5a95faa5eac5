#!/usr/bin/env python3
"""Scan netlist and chain list check"""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def modules_in(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                names.add(match.group(1))
    return names


def instances_in(path):
    """Return the module name and a dict of instance name to master."""
    top = None
    instances = {}
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                if top is not None:
                    sys.exit(f"check_netlist: FAIL {path} holds more than one module")
                top = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if top is None:
        sys.exit(f"check_netlist: FAIL no module in {path}")
    return top, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", default=[], help="file of cell or macro models")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, optionally NETLIST=CHAINS")
    args = parser.parse_args()

    # collect every module that can be instantiated
    known = set()
    for path in args.model:
        known |= modules_in(path)
    entries = [item.split("=", 1) if "=" in item else [item, None] for item in args.netlist]
    netlists = {}
    for path, _ in entries:
        netlists[path] = instances_in(path)
        known.add(netlists[path][0])

    failures = 0
    for path, chains in entries:
        top, instances = netlists[path]
        masters = collections.Counter(instances.values())

        # every master needs a model
        missing = sorted(name for name in masters if name not in known)
        for name in missing:
            print(f"check_netlist: FAIL {top}: no model for {name} ({masters[name]} instances)")
        failures += len(missing)
        physical = {kind: sum(count for name, count in masters.items() if name.startswith(kind)) for kind in PHYSICAL}
        print(f"check_netlist: {top}: {len(instances)} instances of {len(masters)} masters, "
              f"{len(masters) - len(missing)} modelled; " + ", ".join(f"{kind} {count}" for kind, count in physical.items()))

        # every listed flop must be a scan flop of this netlist
        if chains is None:
            continue
        listed = set()
        with open(chains) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 5:
                    print(f"check_netlist: FAIL {chains}:{number}: expected 5 fields: {line.rstrip()}")
                    failures += 1
                    continue
                name = fields[4].replace("\\", "")
                master = instances.get(name)
                if master is None or not master.startswith("SDFH"):
                    print(f"check_netlist: FAIL {chains}:{number}: {name} is {master or 'not'} in {path}")
                    failures += 1
                elif name in listed:
                    print(f"check_netlist: FAIL {chains}:{number}: {name} is listed twice")
                    failures += 1
                listed.add(name)
        scan_flops = [name for name, master in instances.items() if master.startswith("SDFH")]
        off_chain = [name for name in scan_flops if name not in listed]
        print(f"check_netlist: {top}: {len(listed)} flops listed, {len(scan_flops)} scan flops, "
              f"{len(off_chain)} off the chains")
        for name in sorted(off_chain)[:20]:
            print(f"check_netlist:   off the chains: {name}")

    if failures:
        print(f"check_netlist: FAIL {failures} faults found")
        sys.exit(1)
    print("check_netlist: every master modelled, every listed flop found")


if __name__ == "__main__":
    main()
