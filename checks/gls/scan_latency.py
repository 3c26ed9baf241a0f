#!/usr/bin/env python3
"""Works out from the chain map how many tck cycles each chain takes from scan_in to scan_out."""

import argparse
import csv
import sys
from collections import defaultdict

# TIMES
# In eighths of a tck period: rising edges at 8n, falling edges at 8n + 4.
# The testbench drives scan_in at 8n + 1 and reads scan_out at 8n + 2. A
# value that a cell takes at an edge is valid half a unit later.
PERIOD = 8
DRIVE = 1
SAMPLE = 2
SETTLE = 0.5


def next_edge(time, phase):
    """The first edge of the given phase (0 rising, 4 falling) after time."""
    edge = (time - phase) // PERIOD * PERIOD + phase
    while edge <= time:
        edge += PERIOD
    return edge


def through_latch(time, edge):
    """A lockup latch is open while its GATE_N net is low. A net of a rising
    tree is low in the second half of the period, one of a falling tree in
    the first half."""
    opens = 4 if edge == "rise" else 0
    start = next_edge(time, opens) - PERIOD
    if start <= time < start + PERIOD / 2:
        return time
    return next_edge(time, opens) + SETTLE


def chain_latency(rows):
    time = DRIVE
    for row in rows:
        if row["bit"] == "":
            time = through_latch(time, row["edge"])
        else:
            time = next_edge(time, 0 if row["edge"] == "rise" else 4) + SETTLE
    sample = next_edge(time - SAMPLE, 0) + SAMPLE
    return int((sample - SAMPLE) // PERIOD)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain map (csv)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("-o", "--output", required=True, help="plusargs for the scan testbench")
    args = parser.parse_args()

    chains = defaultdict(list)
    with open(args.map, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["edge"] not in ("rise", "fall"):
                sys.exit(f"scan latency: {row['instance']} has no clock edge in the map")
            chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan latency: the map holds chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    lines = []
    for chain in range(args.chains):
        rows = chains[chain]
        flops = sum(1 for row in rows if row["bit"] != "")
        latches = len(rows) - flops
        latency = chain_latency(rows)
        print(f"chain {chain}: {flops} flops, {latches} lockup latches, {latency} cycles")
        lines.append(f"+latency{chain}={latency}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
