#!/usr/bin/env python3
"""Makes the faulty inputs on which each netlist simulation must fail once."""

import argparse
import csv
import re
import sys

from netlist import Netlist

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


# NETLIST FAULTS
def lost_reset(netlist, port):
    """The register behind an output port loses its reset."""
    net = port
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        _, cell, pins = netlist.cells[name]
        if "RESET_B" in pins:
            netlist.tie(name, "RESET_B", "1'b1")
            return f"{name} ({cell}) behind {port} never resets"
        if not BUFFER.match(cell):
            break
        net = pins["A"]
    sys.exit(f"make bad: no register drives {port} through buffers")


def no_test_bypass(netlist):
    """test_mode reaches only the test clock muxes; everything else sees 0."""
    tied = 0
    pending = [("test_mode", False)]
    while pending:
        net, inverted = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            _, cell, pins = netlist.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                output = pins.get("X", pins.get("Y"))
                pending.append((output, inverted != bool(INVERTER.match(cell))))
            elif not re.search(r"u_clk_mux_\w+\W+u_mux", name):
                netlist.tie(name, pin, "1'b1" if inverted else "1'b0")
                tied += 1
    if tied == 0:
        sys.exit("make bad: test_mode reaches nothing but the clock muxes")
    return f"{tied} loads of test_mode tied off, the test clock muxes kept"


# CHAIN MAP FAULT
def short_chain(map_path, output, chain):
    with open(map_path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames
        rows = list(reader)
    flops = [row for row in rows if row["chain"] == str(chain) and row["bit"] != ""]
    if not flops:
        sys.exit(f"make bad: the map has no chain {chain}")
    dropped = flops[len(flops) // 2]
    rows.remove(dropped)
    with open(output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    return f"chain {chain} lost {dropped['instance']} from the map"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to break")
    parser.add_argument("--lost-reset", metavar="PORT", help="take the reset off the register behind PORT")
    parser.add_argument("--no-test-bypass", action="store_true", help="cut test_mode off all but the clock muxes")
    parser.add_argument("--map", help="chain map to break")
    parser.add_argument("--short-chain", type=int, metavar="CHAIN", help="drop a flop of CHAIN from the map")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.map and args.short_chain is not None:
        print(f"make bad: {short_chain(args.map, args.output, args.short_chain)}")
        return
    if not args.netlist or not (args.lost_reset or args.no_test_bypass):
        parser.error("give --map with --short-chain, or --netlist with a fault")
    netlist = Netlist(args.netlist)
    try:
        if args.lost_reset:
            print(f"make bad: {lost_reset(netlist, args.lost_reset)}")
        if args.no_test_bypass:
            print(f"make bad: {no_test_bypass(netlist)}")
    except ValueError as fault:
        sys.exit(f"make bad: {fault}")
    netlist.write(args.output)


if __name__ == "__main__":
    main()
