#!/usr/bin/env python3
"""Traces the scan chains of a placed or routed DEF and writes the chain map."""

import argparse
import csv
import re
import sys
from pathlib import Path

# CELLS
# Scan and clock paths may pass the buffers, inverters and delay cells that
# repair adds, and clock paths the clock gates too.
PASS_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
LOCKUP = "sg13g2_dllrq_1"
CLOCK_MUX = re.compile(r"u_clk_mux_(\w+)\W+u_mux$")
TEST_CLOCK = "tck"

FIELDS = ["chain", "bit", "instance", "cell", "tree", "edge", "inverted", "reset_driver"]


class Untraceable(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Untraceable(f"the DEF has no {name} section")
    return match[1]


class Netlist:
    def __init__(self, def_path, directions):
        text = Path(def_path).read_text()
        self.master = {}
        for entry in section(text, "COMPONENTS").split(";"):
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                self.master[words[1]] = words[2]
        self.nets = {}
        self.net_of = {}
        self.driver = {}
        self.port_net = {}
        for entry in section(text, "NETS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            pins = []
            index = 2
            while index + 3 < len(words) + 1 and words[index] == "(":
                owner, pin = words[index + 1], words[index + 2]
                pins.append((owner, pin))
                index += 4
            self.nets[name] = pins
            for owner, pin in pins:
                self.net_of[(owner, pin)] = name
                if owner == "PIN":
                    self.port_net[pin] = name
                    continue
                master = self.master.get(owner)
                if master is None or master not in directions:
                    raise Untraceable(f"net {name} names {owner}, which has no known cell")
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[name] = (owner, pin)
        self.directions = directions

    def loads(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner != "PIN" and self.directions[self.master[owner]].get(pin) == "INPUT":
                yield owner, pin

    def output_net(self, inst):
        for pin, direction in self.directions[self.master[inst]].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_root(self, net, seen=0):
        """The tree (core, apb, tap) and active edge of a clock net."""
        if seen > 64:
            raise Untraceable(f"clock net {net} loops")
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN" and pin == TEST_CLOCK:
                return "tap", "rise"
        if net not in self.driver:
            raise Untraceable(f"clock net {net} has no driver")
        inst, _ = self.driver[net]
        master = self.master[inst]
        mux = CLOCK_MUX.search(inst)
        if mux:
            return mux[1], "rise"
        if master == CLOCK_GATE:
            return self.clock_root(self.net_of[(inst, "CLK")], seen + 1)
        if PASS_CELLS.match(master) or INVERTERS.match(master):
            tree, edge = self.clock_root(self.net_of[(inst, "A")], seen + 1)
            if INVERTERS.match(master):
                edge = "fall" if edge == "rise" else "rise"
            return tree, edge
        raise Untraceable(f"clock net {net} is driven by {inst} ({master}), which no tree passes")


def next_stage(netlist, net, gate):
    """The scan cell or gate that a scan net reaches, and whether the way there inverts."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        for inst, pin in netlist.loads(current):
            master = netlist.master[inst]
            if pin == "SCD" or (master == LOCKUP and pin == "D") or inst == gate:
                found.append((inst, inverted))
            elif PASS_CELLS.match(master) or INVERTERS.match(master):
                pending.append((netlist.output_net(inst), inverted ^ bool(INVERTERS.match(master))))
    if len(found) != 1:
        raise Untraceable(f"scan net {net} reaches {len(found)} scan cells: {', '.join(inst for inst, _ in found) or 'none'}")
    return found[0]


def output_gate(netlist, port):
    """The cell that drives a scan output port, behind its buffers."""
    net = netlist.port_net.get(port)
    while net in netlist.driver:
        inst, _ = netlist.driver[net]
        if not (PASS_CELLS.match(netlist.master[inst]) or INVERTERS.match(netlist.master[inst])):
            return inst
        net = netlist.net_of[(inst, "A")]
    raise Untraceable(f"{port} has no driving gate")


def trace(netlist, chain):
    rows = []
    net = netlist.port_net.get(f"scan_in[{chain}]")
    if net is None:
        raise Untraceable(f"scan_in[{chain}] is on no net")
    gate = output_gate(netlist, f"scan_out[{chain}]")
    bit = 0
    while True:
        inst, inverted = next_stage(netlist, net, gate)
        master = netlist.master[inst]
        if inst == gate:
            break
        if master == LOCKUP:
            tree, edge = netlist.clock_root(netlist.net_of[(inst, "GATE_N")])
            reset = netlist.driver.get(netlist.net_of.get((inst, "RESET_B")), ("", ""))[0]
            rows.append({"chain": chain, "bit": "", "instance": inst, "cell": master, "tree": tree, "edge": edge,
                         "inverted": int(inverted), "reset_driver": netlist.master.get(reset, "")})
            net = netlist.net_of[(inst, "Q")]
        else:
            tree, edge = netlist.clock_root(netlist.net_of[(inst, "CLK")])
            rows.append({"chain": chain, "bit": bit, "instance": inst, "cell": master, "tree": tree, "edge": edge,
                         "inverted": int(inverted), "reset_driver": ""})
            net = netlist.net_of.get((inst, "Q"))
            if net is None:
                raise Untraceable(f"{inst} ends chain {chain} without an output")
            bit += 1
        if len(rows) > len(netlist.master):
            raise Untraceable(f"chain {chain} loops")
    return rows


def gated_by(netlist, gate, port):
    """Whether an input of the gate takes the port's value through buffers and inverter pairs."""
    for pin, direction in netlist.directions[netlist.master[gate]].items():
        net = netlist.net_of.get((gate, pin))
        inverted = False
        while direction == "INPUT" and net is not None:
            if ("PIN", port) in netlist.nets.get(net, []):
                if not inverted:
                    return True
                break
            inst = netlist.driver.get(net, ("", ""))[0]
            master = netlist.master.get(inst, "")
            if not (PASS_CELLS.match(master) or INVERTERS.match(master)):
                break
            inverted ^= bool(INVERTERS.match(master))
            net = netlist.net_of.get((inst, "A"))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.def_file, read_lef_directions(args.lef))
        rows = [row for chain in range(args.chains) for row in trace(netlist, chain)]
    except (Untraceable, KeyError) as fault:
        sys.exit(f"scan map: {fault}")

    with open(args.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    lengths = [sum(1 for row in rows if row["chain"] == chain and row["bit"] != "") for chain in range(args.chains)]
    print(f"scan map: {args.chains} chains of {', '.join(map(str, lengths))} flops, "
          f"{sum(1 for row in rows if row['bit'] == '')} lockup latches, written to {args.output}")


if __name__ == "__main__":
    main()
