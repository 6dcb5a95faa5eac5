#!/usr/bin/env python3
"""Top chain list"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"top_chains: FAIL {message}")


def package_values(path):
    """Evaluate the integer parameters of the package in order."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*parameter\s+int\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                values[match.group(1)] = evaluate(match.group(2), values, path)
    return values


def evaluate(expression, values, where):
    """Evaluate sums and products of integers and known names."""
    tokens = re.findall(r"\d+|\w+|[-+*()]|\S", expression)
    text = []
    for token in tokens:
        if token.isdigit() or token in "+-*()":
            text.append(token)
        elif token in values:
            text.append(str(values[token]))
        else:
            fail(f"cannot evaluate '{expression}' in {where}")
    return int(eval(" ".join(text), {"__builtins__": {}}))


def partition_instances(path, values):
    """Return each tru_channel instance with its clock pins and scan offset."""
    with open(path) as stream:
        text = stream.read()
    instances = []
    for match in re.finditer(r"\btru_channel\s+(\w+)\s*\((.*?)\);", text, re.S):
        name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        offsets = []
        for pin in ("scan_in", "scan_out"):
            slice_match = re.fullmatch(rf"\s*{pin}\s*\[(.+)\+:\s*(\w+)\s*\]\s*", pins.get(pin, ""))
            if not slice_match:
                fail(f"{name}.{pin} is not a slice of the top's {pin} in {path}")
            width = evaluate(slice_match.group(2), values, path)
            if width != values["CH_SCAN_PORTS"]:
                fail(f"{name}.{pin} is {width} bits wide, not CH_SCAN_PORTS")
            offsets.append(evaluate(slice_match.group(1), values, path))
        if offsets[0] != offsets[1]:
            fail(f"{name} takes scan_in from bit {offsets[0]} and scan_out from bit {offsets[1]}")
        clocks = {pin: pins.get(pin, "").strip() for pin in ("ch_clk", "core_clk")}
        for pin, clock in clocks.items():
            if not re.fullmatch(r"\w+", clock):
                fail(f"{name}.{pin} is not driven by a top clock port")
        instances.append((offsets[0], name, clocks))
    return sorted(instances)


def read_list(path):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
                fail(f"{path}:{number}: expected chain, domain, position, parity and flop: {line.rstrip()}")
            entries.append((int(fields[0]), fields[1], int(fields[2]), int(fields[3]), fields[4]))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--channel-chains", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    values = package_values(args.package)
    own_ports = values["TOP_OWN_SCAN_PORTS"]
    channel_ports = values["CH_SCAN_PORTS"]
    instances = partition_instances(args.top_rtl, values)
    if len(instances) != values["CHANNELS"]:
        fail(f"{len(instances)} tru_channel instances in {args.top_rtl}, CHANNELS is {values['CHANNELS']}")

    # the partitions must fill the ports after the top's own, without overlap
    expected = own_ports
    for offset, name, _ in instances:
        if offset != expected:
            fail(f"{name} starts at scan bit {offset}, expected {expected}")
        expected += channel_ports
    if expected != values["TOP_SCAN_PORTS"]:
        fail(f"the partitions end at scan bit {expected}, TOP_SCAN_PORTS is {values['TOP_SCAN_PORTS']}")

    top = read_list(args.top_chains)
    channel = read_list(args.channel_chains)
    for chain, _, _, _, flop in top:
        if chain >= own_ports:
            fail(f"{args.top_chains} lists {flop} on chain {chain}, beyond the top's {own_ports} chains")
    for chain, domain, _, _, flop in channel:
        if chain >= channel_ports or domain not in ("ch_clk", "core_clk"):
            fail(f"{args.channel_chains} lists {flop} on chain {chain} of {domain}")

    # write the top's chains, then each partition's under its instance
    with open(args.output, "w") as stream:
        stream.write("# chain domain position parity flop\n")
        for entry in top:
            stream.write("%d %s %d %d %s\n" % entry)
        for offset, name, clocks in instances:
            for chain, domain, position, parity, flop in channel:
                stream.write(f"{offset + chain} {clocks[domain]} {position} {parity} {name}/{flop}\n")
            print(f"top_chains: {name} chains at scan bits {offset} to {offset + channel_ports - 1}, "
                  f"ch_clk from {clocks['ch_clk']}, core_clk from {clocks['core_clk']}")
    print(f"top_chains: {len(top)} flops on the top's own chains, {len(channel)} in each partition, "
          f"{len(top) + len(instances) * len(channel)} in {args.output}")


if __name__ == "__main__":
    main()
