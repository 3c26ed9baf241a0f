#!/usr/bin/env python3
"""Holds the scan chains of a DEF to the test targets of icefish_gce."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from scan_map import LOCKUP, Netlist, Untraceable, gated_by, output_gate, read_lef_directions, trace  # noqa: E402

# TARGETS
CHAINS = 8
LENGTH_SPREAD = 0.01
SCAN_FLOP = "sg13g2_sdfrbp_1"
OUTPUT_GATE = re.compile(r"^sg13g2_and2_\d+$")
LOCKUP_RESET = "sg13g2_tiehi"
SYNC_FIRST_STAGE = re.compile(r"sync_q\\?\[0\\?\]")


def needs_lockup(sender, receiver):
    return sender["tree"] != receiver["tree"] or (sender["edge"] == "fall" and receiver["edge"] == "rise")


def check_chain(chain, rows, faults):
    flops = [row for row in rows if row["bit"] != ""]
    if not flops:
        faults.append(f"chain {chain} holds no flop")
        return
    if rows[0]["bit"] == "" or rows[-1]["bit"] == "":
        faults.append(f"chain {chain} starts or ends on a lockup latch")
    if (flops[0]["tree"], flops[0]["edge"]) != ("tap", "rise"):
        faults.append(f"chain {chain} begins on the {flops[0]['tree']} tree, not at a rising-edge TAP register")
    for row in flops:
        if row["cell"] != SCAN_FLOP:
            faults.append(f"chain {chain} bit {row['bit']} is a {row['cell']}")
    for row in rows:
        if row["inverted"]:
            faults.append(f"chain {chain} inverts its data ahead of {row['instance']}")
    if SYNC_FIRST_STAGE.search(flops[-1]["instance"]):
        faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]['instance']}")

    # LOCKUP LATCHES
    previous = None
    latches = []
    for row in rows:
        if row["bit"] == "":
            latches.append(row)
            continue
        if previous is not None:
            wanted = needs_lockup(previous, row)
            if wanted and len(latches) != 1:
                faults.append(f"chain {chain} passes from {previous['tree']} {previous['edge']} to "
                              f"{row['tree']} {row['edge']} at bit {row['bit']} through {len(latches)} lockup latches")
            if not wanted and latches:
                faults.append(f"chain {chain} has a lockup latch at bit {row['bit']} that no change of tree asks for")
            for latch in latches:
                if (latch["tree"], latch["edge"]) != (previous["tree"], previous["edge"]):
                    faults.append(f"lockup {latch['instance']} is clocked by {latch['tree']} {latch['edge']}, "
                                  f"not by its sender's {previous['tree']} {previous['edge']}")
                if latch["reset_driver"] != LOCKUP_RESET:
                    faults.append(f"lockup {latch['instance']} has RESET_B from {latch['reset_driver'] or 'nothing'}")
                if latch["cell"] != LOCKUP:
                    faults.append(f"lockup {latch['instance']} is a {latch['cell']}")
        previous = row
        latches = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    try:
        netlist = Netlist(args.def_file, read_lef_directions(args.lef))
        chains = [trace(netlist, chain) for chain in range(CHAINS)]
        gates = [output_gate(netlist, f"scan_out[{chain}]") for chain in range(CHAINS)]
    except (Untraceable, KeyError, OSError) as fault:
        print(f"FAIL scan chains cannot be traced: {fault}")
        sys.exit(1)

    # MEMBERS
    chained = [row["instance"] for rows in chains for row in rows if row["bit"] != ""]
    flops = [name for name, master in netlist.master.items() if master == SCAN_FLOP]
    missing = set(flops) - set(chained)
    twice = len(chained) - len(set(chained))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if twice:
        faults.append(f"{twice} flops are on more than one chain")

    # LENGTHS
    lengths = [sum(1 for row in rows if row["bit"] != "") for rows in chains]
    if max(lengths) > (1 + LENGTH_SPREAD) * min(lengths):
        faults.append(f"chain lengths {', '.join(map(str, lengths))} differ by more than {LENGTH_SPREAD:.0%}")

    # STRUCTURE
    for chain, rows in enumerate(chains):
        check_chain(chain, rows, faults)
        if not OUTPUT_GATE.match(netlist.master[gates[chain]]) or not gated_by(netlist, gates[chain], "scan_en"):
            faults.append(f"scan_out[{chain}] is not the chain's last bit gated with scan_en")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    latches = sum(1 for rows in chains for row in rows if row["bit"] == "")
    print(f"PASS {CHAINS} chains of {', '.join(map(str, lengths))} flops ({len(flops)} in all), "
          f"{latches} lockup latches, each scan_out gated with scan_en")


if __name__ == "__main__":
    main()
