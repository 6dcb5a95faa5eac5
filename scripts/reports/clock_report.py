"""Insertion delay, skew and scheduled offsets across the hierarchy"""

import argparse
import fnmatch
import os
import re
import sys

lines = []
failures = 0


def say(message):
    print(f"clock_report: {message}", flush=True)
    lines.append(message)


def result(passed, message):
    global failures
    word = "ok" if passed else "FAIL"
    print(f"report: {word} {message}", flush=True)
    lines.append(f"{word} {message}")
    if not passed:
        failures += 1


def read_latency(path, partitions, offset_masters):
    """Return [(clock, level, pin, cell, latency)] and the unclocked pins."""
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    sinks = []
    unclocked = []
    pattern = re.compile(r"^(\S+) (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if complete:
                raise ValueError(f"line {number} of {path} follows the closing line")
            if line == "# complete":
                complete = True
                continue
            if line.startswith("unclocked "):
                unclocked.append(line.split()[1])
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"unparsed line {number} of {path}: {line[:100]!r}")
            clocks, pin, cell, early, late = match.groups()
            if "," in clocks:
                raise ValueError(f"{pin} takes several clocks ({clocks}), line {number} of {path}")
            level = "top"
            for partition in partitions:
                if pin.startswith(partition + "/"):
                    level = partition
            if any(fnmatch.fnmatch(cell, master) for master in offset_masters):
                level = "offset"
            sinks.append((clocks, level, pin, cell, (float(early) + float(late)) / 2))
    if not complete:
        raise ValueError(f"{path} is cut short, it has no closing line")
    if not sinks:
        raise ValueError(f"no clock pins in {path}")
    return sinks, unclocked


def read_sram_paths(path):
    """Return {(sram, direction, check): slack or None}."""
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    found = {}
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if complete:
                raise ValueError(f"line {number} of {path} follows the closing line")
            if line.strip() == "# complete":
                complete = True
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("into", "out_of") or fields[2] not in ("setup", "hold"):
                raise ValueError(f"unparsed line {number} of {path}: {line.strip()[:100]!r}")
            found[tuple(fields[:3])] = None if fields[3] == "none" else float(fields[3])
    if not complete:
        raise ValueError(f"{path} is cut short, it has no closing line")
    return found


def spread(values):
    return max(values) - min(values)


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="the corner that is judged")
    parser.add_argument("--other-corners", nargs="*", default=[])
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--core-clock", required=True)
    parser.add_argument("--channel-clocks", required=True, help="pattern of the partition clocks")
    parser.add_argument("--untargeted-clocks", nargs="*", default=[])
    parser.add_argument("--offset-masters", nargs="+", required=True)
    parser.add_argument("--channel-insertion", type=float, required=True)
    parser.add_argument("--core-insertion", type=float, required=True)
    parser.add_argument("--partition-skew", type=float, required=True)
    parser.add_argument("--hierarchy-skew", type=float, required=True)
    parser.add_argument("--offset-limit", type=float, required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--offsets", required=True)
    args = parser.parse_args()

    say(f"inputs: {args.inputs}")
    say(f"latency is midway between the early and late arrival of the rising edge at each sink, "
        f"{args.mode} mode at {args.corner}")
    offset_table = {}
    for corner in [args.corner] + args.other_corners:
        judged = corner == args.corner
        folder = os.path.join(args.sessions, f"flat_{corner}_{args.mode}")
        try:
            if not os.path.isfile(os.path.join(folder, "session.done")):
                raise ValueError(f"the flat session at {corner} in {args.mode} mode did not finish ({folder})")
            sinks, unclocked = read_latency(os.path.join(folder, "latency.txt"), args.partitions, args.offset_masters)
        except (OSError, ValueError) as error:
            result(False, f"clocks {corner}: cannot read the session: {error}")
            continue

        def check(passed, message):
            if judged:
                result(passed, message)
            else:
                say(f"{corner}, not judged: {message}")

        if unclocked:
            check(False, f"{len(unclocked)} sinks take no clock at {corner}, e.g. {unclocked[0]}")
        clocks = sorted({clock for clock, _, _, _, _ in sinks})
        say(f"{corner}: {len(sinks)} sinks on clocks {' '.join(clocks)}")

        # figures of each clock by level
        for clock in clocks:
            on_clock = [sink for sink in sinks if sink[0] == clock]
            levels = ["top"] + args.partitions + ["offset"]
            for level in levels:
                here = [latency for c, lv, _, _, latency in on_clock if lv == level]
                if here:
                    say(f"  {corner} {clock:<10} {level:<11} {len(here):6d} sinks  min {min(here):7.1f}  "
                        f"mean {mean(here):7.1f}  max {max(here):7.1f}  spread {spread(here):6.1f} ps")

        # each partition, each domain
        for partition in args.partitions:
            for clock in clocks:
                here = [sink for sink in sinks if sink[0] == clock and sink[1] == partition]
                if not here:
                    continue
                latencies = [sink[4] for sink in here]
                latest = max(here, key=lambda sink: sink[4])
                earliest = min(here, key=lambda sink: sink[4])
                if clock in args.untargeted_clocks:
                    say(f"{corner} {partition} {clock}: spread {spread(latencies):.1f} ps, no target")
                    continue
                check(spread(latencies) <= args.partition_skew,
                      f"skew {partition} {clock} {corner} {spread(latencies):.1f} ps over {len(here)} registers "
                      f"({earliest[2]} {earliest[4]:.1f} to {latest[2]} {latest[4]:.1f} ps), "
                      f"target at most {args.partition_skew:g} ps")
                if fnmatch.fnmatch(clock, args.channel_clocks):
                    check(max(latencies) <= args.channel_insertion,
                          f"insertion {partition} {clock} {corner} {max(latencies):.1f} ps at {latest[2]}, "
                          f"target at most {args.channel_insertion:g} ps")

        # the core clock across the hierarchy
        core = [sink for sink in sinks if sink[0] == args.core_clock]
        registers = [sink for sink in core if sink[1] != "offset"]
        if not registers:
            check(False, f"no registers on {args.core_clock} at {corner}")
            continue
        latest = max(core, key=lambda sink: sink[4])
        check(latest[4] <= args.core_insertion,
              f"insertion {args.core_clock} {corner} {latest[4]:.1f} ps at {latest[2]} over {len(core)} sinks, "
              f"target at most {args.core_insertion:g} ps")
        latencies = [sink[4] for sink in registers]
        earliest = min(registers, key=lambda sink: sink[4])
        latest = max(registers, key=lambda sink: sink[4])
        check(spread(latencies) <= args.hierarchy_skew,
              f"skew {args.core_clock} across the hierarchy {corner} {spread(latencies):.1f} ps over {len(registers)} "
              f"registers ({earliest[2]} {earliest[4]:.1f} to {latest[2]} {latest[4]:.1f} ps), offsets apart, "
              f"target at most {args.hierarchy_skew:g} ps")
        top_registers = [sink[4] for sink in registers if sink[1] == "top"]
        if top_registers:
            say(f"{corner} top registers on {args.core_clock}: spread {spread(top_registers):.1f} ps")

        # scheduled offsets, each against its domain's mean
        domains = {}
        for clock, level, _, _, latency in sinks:
            if level != "offset":
                domains.setdefault(clock, []).append(latency)
        offsets = [sink for sink in sinks if sink[1] == "offset"]
        if not offsets:
            check(False, f"offsets {corner}: no sink of {' '.join(args.offset_masters)} found")
        for clock in sorted({sink[0] for sink in offsets} & set(domains)):
            group = [sink[4] - mean(domains[clock]) for sink in offsets if sink[0] == clock]
            say(f"{corner} offsets on {clock}: {len(group)} sinks of {' '.join(args.offset_masters)}, "
                f"{min(group):+.1f} to {max(group):+.1f} ps, mean {mean(group):+.1f} ps")
        for clock, _, pin, cell, latency in sorted(offsets, key=lambda sink: sink[2]):
            if clock not in domains:
                check(False, f"offset {pin} {corner}: no registers on {clock} to measure it against")
                continue
            offset = latency - mean(domains[clock])
            offset_table.setdefault(pin, {"clock": clock, "cell": cell})[corner] = (latency, offset)
            check(abs(offset) <= args.offset_limit,
                  f"offset {pin} ({cell}) {clock} {corner} {offset:+.1f} ps against the domain's mean "
                  f"{mean(domains[clock]):.1f} ps, target at most {args.offset_limit:g} ps either way")

    # list the offsets with the paths they serve
    # Each check takes the offset of its own corner: setup at the slow one
    # and hold at the fast one.
    try:
        paths = {}
        for corner_name in (args.setup_corner, args.hold_corner):
            folder = os.path.join(args.sessions, f"flat_{corner_name}_{args.mode}")
            paths[corner_name] = read_sram_paths(os.path.join(folder, "sram_paths.txt"))
    except (OSError, ValueError) as error:
        result(False, f"offsets: cannot read the SRAM paths: {error}")
        paths = None
    offset_lines = [
        f"Scheduled clock offsets, {args.mode} mode",
        f"inputs: {args.inputs}",
        "An offset is the sink's latency less the mean latency of its domain's registers across the hierarchy, "
        f"at {args.setup_corner} for setup and at {args.hold_corner} for hold. "
        "Slack at nominal is the slack with that offset taken out.",
        "",
        f"{'sink':<48} {'clock':<9} {'path':<14} {'latency':>8} {'offset':>7} {'slack':>8} {'at nominal':>10}",
    ]
    for pin in sorted(offset_table):
        entry = offset_table[pin]
        first = True
        for direction in ("into", "out_of"):
            for kind, corner_name in (("setup", args.setup_corner), ("hold", args.hold_corner)):
                label = f"{direction.replace('_', ' ')} {kind}"
                slack = None if paths is None else paths[corner_name].get((pin.rsplit("/", 1)[0], direction, kind))
                if corner_name not in entry:
                    latency, offset, now, nominal = "none", "none", "none", "none"
                else:
                    latency, offset = entry[corner_name]
                    # Capture later gains setup and loses hold. Launch later does the opposite.
                    shift = -offset if direction == "into" else offset
                    if kind == "hold":
                        shift = -shift
                    now = "none" if slack is None else f"{slack:.1f}"
                    nominal = "none" if slack is None else f"{slack + shift:.1f}"
                    latency, offset = f"{latency:.1f}", f"{offset:+.1f}"
                name, clock = (pin, entry["clock"]) if first else ("", "")
                first = False
                offset_lines.append(f"{name:<48} {clock:<9} {label:<14} {latency:>8} {offset:>7} {now:>8} {nominal:>10}")

    os.makedirs(os.path.dirname(os.path.abspath(args.offsets)), exist_ok=True)
    with open(args.offsets, "w") as stream:
        stream.write("\n".join(offset_lines) + "\n")
    say(f"offsets written to {args.offsets}")
    os.makedirs(os.path.dirname(os.path.abspath(args.text)), exist_ok=True)
    with open(args.text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        print(f"clock_report: {failures} FAILED")
        return 1
    print("clock_report: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
