#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"\( (spare_\w+) (\w+) \)")


def spare_pins(nets):
    """Net of every spare pin, and the spares whose outputs are open."""
    net_of = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?)(?=\+|;)", nets, re.S | re.M):
        for cell, pin in PIN.findall(entry[2]):
            net_of[(cell, pin)] = entry[1]
    return net_of


def unused(net_of, cell, cluster, inputs, output):
    tie = re.compile(rf"^spare_{cluster}_low_\d+$")
    return (cell, output) not in net_of and all(tie.match(net_of.get((cell, pin), "")) for pin in inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--expect", required=True, help="writes the faults that the check must report, one a line")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit("make_used_bad: the DEF has no NETS section")
    net_of = spare_pins(nets[2])

    # PAIR
    # The first cluster that still has an unused NAND and an unused inverter.
    pair = None
    for nand, cluster in re.findall(r"^\s*- (spare_(\w+?)_nand2_1_\d+) sg13g2_nand2_1\b", text, re.M):
        if not unused(net_of, nand, cluster, ["A", "B"], "Y"):
            continue
        for inverter in re.findall(rf"^\s*- (spare_{cluster}_inv_2_\d+) sg13g2_inv_2\b", text, re.M):
            if unused(net_of, inverter, cluster, ["A"], "Y"):
                pair = nand, inverter
                break
        if pair:
            break
    if not pair:
        sys.exit("make_used_bad: no cluster has an unused spare NAND and inverter left")
    nand, inverter = pair

    # EDITS
    for cell in (nand, inverter):
        text, found = re.subn(rf"\( {re.escape(cell)} A \) ?", "", text)
        if found != 1:
            sys.exit(f"make_used_bad: {cell}/A is on {found} nets")
    link = "spare_bad_link"
    count = int(nets[1]) + 1
    text = text.replace(f"\nNETS {nets[1]} ;\n", f"\nNETS {count} ;\n", 1)
    text = text.replace("\nEND NETS", f"\n    - {link} ( {nand} Y ) ( {inverter} A ) + USE SIGNAL ;\nEND NETS", 1)
    Path(args.output).write_text(text)

    Path(args.expect).write_text(f"{nand}/A is unconnected\n{inverter} is used but drives nothing\n")
    print(f"make_used_bad: {nand}/A cut off its tie, {nand}/Y drives {inverter}/A on {link}, {inverter}/Y left open")


if __name__ == "__main__":
    main()
