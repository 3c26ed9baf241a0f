#!/usr/bin/env python3
"""Gives every kit cell pin of a netlist the activity of its net, from a SAIF file that holds nets only."""

import argparse
import re
import sys

from netlist import Netlist

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)$")
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, parts joined by '.'")
    parser.add_argument("--window", help="file whose first two numbers are the window's start and end in ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.saif).read().splitlines()
    duration = next((int(m[1]) for m in map(DURATION.match, lines) if m), None)
    scale = next((int(m[1]) * UNIT_NS[m[2]] for m in map(TIMESCALE.match, lines) if m), None)
    if duration is None or scale is None:
        sys.exit("saif pins: the SAIF has no DURATION or TIMESCALE")
    if args.window:
        start, end = map(float, open(args.window).read().split()[:2])
        if abs(duration * scale - (end - start)) > 1.0:
            sys.exit(f"saif pins: the SAIF covers {duration * scale:.1f} ns, the window {end - start:.1f} ns")

    # DESIGN SCOPE
    # The nets of the design are the first NET section inside its instance.
    path = args.scope.split(".")
    depth = 0
    start = None
    for index, line in enumerate(lines):
        if line == f"(INSTANCE {path[depth]}":
            depth += 1
            if depth == len(path):
                start = index + 1
                break
    if start is None or lines[start] != "(NET":
        sys.exit(f"saif pins: no NET section in {args.scope}")
    activity = {}
    end = start + 1
    while lines[end] != ")":
        match = ENTRY.match(lines[end])
        if not match:
            sys.exit(f"saif pins: cannot read line {end + 1}: {lines[end]}")
        activity[match[1].replace("\\", "")] = match[2]
        end += 1

    # CELL PINS
    constants = {"1'b0": f"(T0 {duration}) (T1 0) (TX 0) (TC 0)", "1'b1": f"(T0 0) (T1 {duration}) (TX 0) (TC 0)"}
    netlist = Netlist(args.netlist)
    blocks = []
    pins = missing = 0
    for name, (_, _, cell_pins) in sorted(netlist.cells.items()):
        entries = []
        for pin, net in sorted(cell_pins.items()):
            counts = constants.get(net, activity.get(net))
            pins += 1
            if counts is None:
                missing += 1
                continue
            entries.append(f"({pin} {counts})")
        if entries:
            blocks += [f"(INSTANCE {escaped(name)}", "(NET", *entries, ")", ")"]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines[:end + 1] + blocks + lines[end + 1:]) + "\n")
    print(f"saif pins: {len(netlist.cells)} cells, {pins} pins, {missing} on nets without activity")
    if pins == 0 or missing > 0.05 * pins:
        sys.exit("saif pins: the SAIF misses more than 5% of the cell pins")


if __name__ == "__main__":
    main()
