#!/usr/bin/env python3
"""PORT_STAT compare fault"""

import re
import sys

INSTANCE = "_32382_"
ADDRESS = "reg_addr"
ADDRESS_BITS = 16
HALF = "OR5x1_ASAP7_75t_"
NOR2 = "NOR2x1_ASAP7_75t_"
CELL = re.compile(r"^  ([A-Za-z0-9_]+) +(\S+) +\($")
PIN = re.compile(r"^\s*\.([A-Z0-9]+)\((.*)\),?$")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}


def read_cells(lines):
    """Return instance name to (master, pins, first line, last line)."""
    cells = {}
    current = None
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match and current is None:
            current = [match.group(1), {}, number]
            name = match.group(2)
            continue
        if current is None:
            continue
        pin = PIN.match(line)
        if pin:
            current[1][pin.group(1)] = pin.group(2).strip()
        if line.strip() == ");":
            cells[name] = (current[0], current[1], current[2], number)
            current = None
    return cells


def address_bits(net, drivers, cells, depth=6):
    """Collect the address bits in the cone of a net, a few cells deep."""
    match = re.fullmatch(rf"{ADDRESS}\[(\d+)\]", net)
    if match:
        return {int(match.group(1))}
    if depth == 0 or net not in drivers:
        return set()
    master, pins, _, _ = cells[drivers[net]]
    bits = set()
    for pin, source in pins.items():
        if pin not in OUTPUTS:
            bits |= address_bits(source, drivers, cells, depth - 1)
    return bits


def is_compare(name, cells, drivers):
    """A NOR2 of two OR5 halves that together see every address bit."""
    master, pins, _, _ = cells[name]
    halves = [drivers.get(pins.get(pin)) for pin in ("A", "B")]
    if None in halves or not all(cells[half][0].startswith(HALF) for half in halves):
        return False
    bits = set()
    for pin in ("A", "B"):
        bits |= address_bits(pins[pin], drivers, cells)
    return bits == set(range(ADDRESS_BITS))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gatesim_port_stat.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    lines = open(source).read().split("\n")
    cells = read_cells(lines)
    drivers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin in OUTPUTS & pins.keys():
            drivers[pins[pin]] = name
    print(f"gatesim_case: {len(cells)} cells read from {source}")

    # take the named NOR2, or else the one NOR2 that compares the address
    nors = [name for name, cell in cells.items() if cell[0].startswith(NOR2)]
    if INSTANCE in cells and is_compare(INSTANCE, cells, drivers):
        target = INSTANCE
    else:
        print(f"gatesim_case: {INSTANCE} is not the PORT_STAT compare, searching {len(nors)} NOR2 cells")
        found = [name for name in nors if is_compare(name, cells, drivers)]
        if len(found) != 1:
            sys.exit(f"gatesim_case: FAIL {len(found)} NOR2 cells compare all of {ADDRESS}, expected exactly one")
        target = found[0]

    # swap the NOR2 for an OR2 on the same pins
    master, pins, first, last = cells[target]
    flavour = master.rsplit("_", 1)[1]
    lines[first] = lines[first].replace(master, f"OR2x2_ASAP7_75t_{flavour}", 1)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"gatesim_case: {master} {target} (A {pins['A']}, B {pins['B']}, Y {pins['Y']}) "
          f"is now OR2x2_ASAP7_75t_{flavour} in {output}")


if __name__ == "__main__":
    main()
