#!/usr/bin/env python3
# Core reset samples on one clock
import argparse
import json
import sys

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
    "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_",
}

# Word-level cells that simplemap leaves, mostly arithmetic. The walk takes
# every input bit of one to reach every output bit, which can only add loads.
WORD_LOGIC = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$alu", "$lcu",
    "$macc", "$fa", "$lut", "$sop", "$slice", "$concat", "$tribuf",
}
STORAGE = (
    "$_DFF_", "$_DFFE_", "$_DFFSR_", "$_DFFSRE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_",
    "$_ALDFF_", "$_ALDFFE_", "$_FF_", "$_DLATCH_", "$_DLATCHSR_", "$_SR_", "$mem",
)
EDGE_FLOPS = (
    "$_DFF_", "$_DFFE_", "$_DFFSR_", "$_DFFSRE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_",
    "$_ALDFF_", "$_ALDFFE_",
)
NO_OUTPUT = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}

# pins of the kit's integrated clock gate
GATE_CLOCK = "CLK"
GATE_OUTPUT = "GCLK"


def finish(status, message):
    print(f"reset-samples: {message}")
    sys.exit(status)


def flops(count):
    return f"{count} flop" if count == 1 else f"{count} flops"


def is_clock_gate(cell):
    directions = cell.get("port_directions", {})
    return (not cell["type"].startswith("$")
            and directions.get(GATE_CLOCK) == "input"
            and directions.get(GATE_OUTPUT) == "output")


# Name the asynchronous pins. The R pin of a synchronous-reset flop is not one.
def asynchronous_pins(kind):
    if kind.startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        return set()
    return {"R", "S", "L", "AD"}


parser = argparse.ArgumentParser(description="Check that a reset is sampled once on one clock.")
parser.add_argument("netlist")
parser.add_argument("module")
parser.add_argument("source")
parser.add_argument("clock")
parser.add_argument("--ignore-clock", action="append", default=[], metavar="PORT",
                    help="leave out storage clocked from this input port")
arguments = parser.parse_args()
module_name = arguments.module
source_name = arguments.source
clock_name = arguments.clock
ignored_clocks = set(arguments.ignore_clock)

# read the netlist
try:
    with open(arguments.netlist) as netlist_file:
        module = json.load(netlist_file)["modules"][module_name]
    ports = module["ports"]
    cells = module["cells"]
    netnames = module["netnames"]
except (OSError, ValueError, KeyError) as error:
    finish(2, f"ERROR, cannot read {module_name} from {arguments.netlist}: {error!r}")

for name in [source_name, clock_name, *sorted(ignored_clocks)]:
    if name not in ports or ports[name]["direction"] != "input":
        finish(2, f"ERROR, {module_name} has no input {name}")
if clock_name in ignored_clocks:
    finish(2, f"ERROR, {clock_name} is both the sampling clock and left out")
source_bits = [bit for bit in ports[source_name]["bits"] if isinstance(bit, int)]
if len(source_bits) != 1:
    finish(2, f"ERROR, {source_name} must be a single wire")
port_of_bit = {}
for name, port in ports.items():
    if port["direction"] == "input" and len(port["bits"]) == 1 and isinstance(port["bits"][0], int):
        port_of_bit[port["bits"][0]] = name
print(f"reset-samples: {module_name}: {source_name} sampled on {clock_name}"
      + (f", storage on {' '.join(sorted(ignored_clocks))} left out" if ignored_clocks else ""))

# name each bit after a public wire where there is one
bit_names = {}
for name, net in sorted(netnames.items(), key=lambda item: (item[0].startswith("$"), item[0].count("."), len(item[0]), item[0])):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in bit_names:
            bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

# index the loads and drivers of every bit
loads = {}
drivers = {}
storage = {}
for cell_name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    if kind.startswith(STORAGE) or is_clock_gate(cell):
        storage[cell_name] = cell
    elif kind not in GATES and kind not in WORD_LOGIC and kind not in NO_OUTPUT:
        finish(2, f"ERROR, cell {cell_name} of type {kind} is neither logic nor storage")
    for pin, bits in cell["connections"].items():
        if pin not in directions:
            finish(2, f"ERROR, pin {pin} of cell {cell_name} has no direction")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions[pin] == "input":
                loads.setdefault(bit, []).append((cell_name, pin))
            else:
                drivers[bit] = (cell_name, pin)
print(f"reset-samples: {len(cells)} cells, {len(storage)} of them storage")
if not storage:
    finish(2, f"ERROR, {module_name} has no flop")


def clock_pin(cell_name):
    cell = cells[cell_name]
    if is_clock_gate(cell):
        return GATE_CLOCK
    if cell["type"].startswith(EDGE_FLOPS):
        return "C"
    return None


def output_pin(cell_name):
    return GATE_OUTPUT if is_clock_gate(cells[cell_name]) else "Q"


# Trace a clock back through buffers and clock gates to an input port.
# Return None where it comes from anything else.
def clock_root(cell_name):
    pin = clock_pin(cell_name)
    if pin is None:
        return None
    bit = cells[cell_name]["connections"][pin][0]
    seen = set()
    while isinstance(bit, int) and bit not in seen:
        seen.add(bit)
        if bit in port_of_bit:
            return port_of_bit[bit]
        driver_name, driver_pin = drivers.get(bit, (None, None))
        if driver_name is None:
            return None
        driver = cells[driver_name]
        if is_clock_gate(driver) and driver_pin == GATE_OUTPUT:
            bit = driver["connections"][GATE_CLOCK][0]
        elif driver["type"] == "$_BUF_":
            bit = driver["connections"]["A"][0]
        else:
            return None
    return None


# count the storage on each clock
domains = {}
for cell_name in storage:
    root = clock_root(cell_name) or "no input port"
    domains[root] = domains.get(root, 0) + 1
print("reset-samples: storage by clock: " + ", ".join(f"{root} {count}" for root, count in sorted(domains.items())))


# Walk forward from a bit through logic and stop at storage. Return the
# storage cells that are reached, with the pins that the walk reached.
def cone(start_bit):
    reached = {}
    seen = {start_bit}
    pending = [start_bit]
    while pending:
        bit = pending.pop()
        for cell_name, pin in loads.get(bit, []):
            cell = cells[cell_name]
            if cell_name in storage:
                reached.setdefault(cell_name, set()).add(pin)
                continue
            for out_pin, bits in cell["connections"].items():
                if cell["port_directions"][out_pin] != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        pending.append(out_bit)
    return reached


# Split a cone into the storage that counts and the storage left out.
def split(reached):
    counted = {}
    left_out = {}
    for cell_name, pins in reached.items():
        if clock_root(cell_name) in ignored_clocks:
            left_out[cell_name] = pins
        else:
            counted[cell_name] = pins
    return counted, left_out


def output_name(cell_name):
    bits = cells[cell_name]["connections"].get(output_pin(cell_name), [None])
    return bit_names.get(bits[0], cell_name)


def describe(cell_name, pins):
    cell = cells[cell_name]
    pin = clock_pin(cell_name)
    clock_text = "none"
    if pin is not None:
        clock_bit = cell["connections"][pin][0]
        clock_text = bit_names.get(clock_bit, str(clock_bit))
        root = clock_root(cell_name)
        if root != clock_text:
            clock_text += f" from {root or 'no input port'}"
    return f"{output_name(cell_name)} ({cell['type']}, clock {clock_text}, pins {' '.join(sorted(pins))})"


# Accept a flop on the sampling clock whose pins from the cone are D, enable
# or synchronous reset only.
def plain_sample(cell_name, pins):
    cell = cells[cell_name]
    kind = cell["type"]
    if not kind.startswith(EDGE_FLOPS):
        return f"is a {kind}, not an edge-triggered flop"
    if clock_root(cell_name) != clock_name:
        return f"is not clocked by {clock_name}"
    if "C" in pins:
        return "takes its clock from the cone"
    hit = pins & asynchronous_pins(kind)
    if hit:
        return f"takes the cone on asynchronous pin {' '.join(sorted(hit))}"
    return None


violations = []

# find the flops that the reset reaches through logic
first, first_left_out = split(cone(source_bits[0]))
print(f"reset-samples: {source_name} reaches {flops(len(first))} through logic alone")
for cell_name, pins in sorted(first.items(), key=lambda item: describe(*item)):
    output = cells[cell_name]["connections"].get(output_pin(cell_name), [None])[0]
    fanout = len(split(cone(output))[0]) if isinstance(output, int) else 0
    print(f"reset-samples:   {describe(cell_name, pins)}, output to {flops(fanout)}")
if first_left_out:
    print(f"reset-samples:   and {flops(len(first_left_out))} on {' '.join(sorted(ignored_clocks))}, left out")
if not first:
    violations.append(f"{source_name} reaches no flop, so {module_name} never sees the reset")
elif len(first) > 1:
    violations.append(f"{source_name} reaches {flops(len(first))} through logic alone, over 1")
for cell_name, pins in first.items():
    reason = plain_sample(cell_name, pins)
    if reason:
        violations.append(f"{output_name(cell_name)} {reason}")

# check that the first stage feeds exactly one flop
if len(first) == 1 and not violations:
    stage_name = next(iter(first))
    output = cells[stage_name]["connections"]["Q"][0]
    second, second_left_out = split(cone(output))
    print(f"reset-samples: the first stage {output_name(stage_name)} reaches {flops(len(second))}")
    listed = sorted(describe(*item) for item in second.items())
    for text in listed[:8]:
        print(f"reset-samples:   {text}")
    if len(listed) > 8:
        print(f"reset-samples:   and {len(listed) - 8} more")
    if second_left_out:
        print(f"reset-samples:   and {flops(len(second_left_out))} on {' '.join(sorted(ignored_clocks))}, left out")
    if len(second) != 1:
        violations.append(f"the first stage reaches {flops(len(second))} through logic alone, not 1")
    for cell_name, pins in second.items():
        reason = plain_sample(cell_name, pins)
        if reason:
            violations.append(f"the second stage {output_name(cell_name)} {reason}")

for violation in violations:
    print(f"reset-samples: violation: {violation}")
if violations:
    finish(1, f"{module_name} FAILED, violations: {len(violations)}")
finish(0, f"{module_name} PASS")
