"""Flat timing across the hierarchy against the top alone"""

import argparse
import os
import re
import sys

GROUP = re.compile(r"^(\S+) group (.+?)\s*$")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: \((VIOLATED|MET)\))?\s*$")
SKIPPED = re.compile(r"^(\s*|-+|\s*Required\s+Actual\s*|Endpoint\s+Delay\s+Delay\s+Slack\s*|No paths found\.)$")

lines = []
failures = 0


def say(message):
    print(f"flat_timing: {message}", flush=True)
    lines.append(message)


def result(passed, message):
    global failures
    word = "ok" if passed else "FAIL"
    print(f"report: {word} {message}", flush=True)
    lines.append(f"{word} {message}")
    if not passed:
        failures += 1


def read_groups(path):
    """Return {group: [(endpoint, cell, slack)]} from a report_checks -format end file."""
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    groups = {}
    current = None
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if complete:
                raise ValueError(f"line {number} of {path} follows the closing line")
            if line == "# complete":
                complete = True
                continue
            match = GROUP.match(line)
            if match:
                current = match.group(2)
                groups.setdefault(current, [])
                continue
            if SKIPPED.match(line):
                continue
            match = ENDPOINT.match(line)
            if not match or current is None:
                raise ValueError(f"unparsed line {number} of {path}: {line[:100]!r}")
            groups[current].append((match.group(1), match.group(2), float(match.group(5))))
    if not complete:
        raise ValueError(f"{path} is cut short, it has no closing line")
    return groups


def session(root, view, corner, mode):
    folder = os.path.join(root, f"{view}_{corner}_{mode}")
    if not os.path.isfile(os.path.join(folder, "session.done")):
        raise ValueError(f"the {view} session at {corner} in {mode} mode did not finish ({folder})")
    return folder


def annotation(folder):
    """Return the drivers left without parasitics and the loads of each."""
    path = os.path.join(folder, "annotation.txt")
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    with open(path) as stream:
        text = stream.read()
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)
    if len(counts) != 2:
        raise ValueError(f"no annotation counts in {path}")
    path = os.path.join(folder, "unannotated.txt")
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    drivers = {}
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if complete or not line.strip():
                raise ValueError(f"unparsed line {number} of {path}")
            if line.strip() == "# complete":
                complete = True
                continue
            fields = line.split()
            if len(fields) != 2 or not re.match(r"^-?\d+$", fields[1]):
                raise ValueError(f"unparsed line {number} of {path}: {line.strip()[:100]!r}")
            drivers[fields[0]] = int(fields[1])
    if not complete:
        raise ValueError(f"{path} is cut short, it has no closing line")
    return {kind: int(count) for count, kind in counts}, drivers


def figures(folder, check):
    worst = read_groups(os.path.join(folder, f"{check}_worst.txt"))
    violators = read_groups(os.path.join(folder, f"{check}_violators.txt"))
    if not worst:
        raise ValueError(f"no path groups in {folder}/{check}_worst.txt")
    found = {}
    for group, ends in worst.items():
        if not ends:
            raise ValueError(f"group {group} has no endpoint in {folder}/{check}_worst.txt")
        failing = [slack for _, _, slack in violators.get(group, []) if slack < 0]
        found[group] = {
            "wns": min(slack for _, _, slack in ends),
            "tns": sum(failing),
            "count": len(failing),
            "worst": ends,
        }
    for group in violators:
        if group not in found:
            raise ValueError(f"group {group} has violators but no worst path in {folder}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--target-ps", type=float, default=0.0)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    say(f"inputs: {args.inputs}")
    say(f"setup at {args.setup_corner}, hold at {args.hold_corner}, modes {' '.join(args.modes)}, "
        f"slack target at least {args.target_ps:g} ps")
    for mode in args.modes:
        for corner in sorted({args.setup_corner, args.hold_corner}):
            try:
                counts, drivers = annotation(session(args.sessions, "flat", corner, mode))
            except (OSError, ValueError) as error:
                result(False, f"parasitics {mode} {corner} flat: cannot read the session: {error}")
                continue
            loaded = sorted(name for name, loads in drivers.items() if loads != 0)
            partial = counts["partially unannotated"]
            line = (f"parasitics {mode} {corner} flat: {counts['unannotated']} drivers without parasitics, "
                    f"{len(loaded)} of them with loads, {partial} partly annotated")
            if loaded:
                line += f", e.g. {loaded[0]}"
            elif drivers:
                line += f" (unused: {' '.join(sorted(drivers)[:4])}{' ...' if len(drivers) > 4 else ''})"
            result(not loaded and partial == 0, line)
        for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            try:
                flat = figures(session(args.sessions, "flat", corner, mode), check)
            except (OSError, ValueError) as error:
                result(False, f"{check} {mode} {corner} flat: cannot read the session: {error}")
                continue
            try:
                alone = figures(session(args.sessions, "abstract", corner, mode), check)
            except (OSError, ValueError) as error:
                result(False, f"{check} {mode} {corner} top alone: cannot read the session: {error}")
                alone = {}
            for group in sorted(flat):
                figure = flat[group]
                endpoint = figure["worst"][0][0]
                line = (f"{check} {mode} {corner} {group} flat WNS {figure['wns']:.2f} ps TNS {figure['tns']:.2f} ps "
                        f"({figure['count']} endpoints failing, worst at {endpoint})")
                if group in alone:
                    other = alone[group]
                    line += (f", top alone WNS {other['wns']:.2f} TNS {other['tns']:.2f} ps, "
                             f"flat minus top alone {figure['wns'] - other['wns']:+.2f} ps")
                else:
                    line += ", no such group in the top alone"
                line += f", target WNS at least {args.target_ps:g} ps"
                result(figure["wns"] >= args.target_ps, line)
            for group in sorted(set(alone) - set(flat)):
                say(f"{check} {mode} {corner} {group} only in the top alone, WNS {alone[group]['wns']:.2f} ps")

            say(f"worst {check} endpoints, {mode} mode at {corner}, flat:")
            for group in sorted(flat):
                for endpoint, cell, slack in flat[group]["worst"][:5]:
                    say(f"  {group:<16} {slack:9.2f} ps  {endpoint} ({cell})")

    os.makedirs(os.path.dirname(os.path.abspath(args.text)), exist_ok=True)
    with open(args.text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        print(f"flat_timing: {failures} FAILED")
        return 1
    print("flat_timing: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
