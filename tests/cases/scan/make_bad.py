#!/usr/bin/env python3
"""Makes a bad stitched DEF from a good one: the first lockup latch bypassed and chain 0 cut short."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from scan_map import LOCKUP, Netlist, output_gate, read_lef_directions, trace  # noqa: E402

CUT = 100  # bits taken off the end of chain 0


def move_pin(text, pin, source, target):
    """Takes the connection '( INST PIN )' off one net and puts it on another."""
    connection = f"( {pin[0]} {pin[1]} )"
    start = re.compile(rf"^\s*- {re.escape(source)}\s.*?;", re.S | re.M)
    match = start.search(text)
    if not match or connection not in match[0]:
        sys.exit(f"make_bad: {connection} is not on net {source}")
    text = text[:match.start()] + match[0].replace(f" {connection}", "", 1) + text[match.end():]
    end = re.compile(rf"^(\s*- {re.escape(target)}\s)", re.M)
    text, count = end.subn(lambda found: f"{found[1]}{connection} ", text, count=1)
    if count != 1:
        sys.exit(f"make_bad: no net {target}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    netlist = Netlist(args.def_file, read_lef_directions(args.lef))

    # LOCKUP BYPASSED
    latch = next((name for name, master in netlist.master.items() if master == LOCKUP), None)
    if latch is None:
        sys.exit("make_bad: the DEF has no lockup latch")
    latched = netlist.net_of[(latch, "Q")]
    receiver = next(load for load in netlist.loads(latched))
    text = move_pin(text, receiver, latched, netlist.net_of[(latch, "D")])
    text = move_pin(text, (latch, "D"), netlist.net_of[(latch, "D")], latched)

    # CHAIN 0 CUT SHORT
    # The gate of scan_out[0] takes the bit that lies CUT bits before the
    # end, and the rest of the chain closes on itself.
    bits = [row for row in trace(netlist, 0) if row["bit"] != ""]
    after = bits[-CUT]["instance"]
    gate = output_gate(netlist, "scan_out[0]")
    gate_net = netlist.net_of[(gate, "A")]
    cut = netlist.net_of[(after, "SCD")]
    text = move_pin(text, (gate, "A"), gate_net, cut)
    text = move_pin(text, (after, "SCD"), cut, gate_net)

    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
