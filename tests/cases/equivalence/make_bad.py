#!/usr/bin/env python3
"""Changes the function of the first cell back from an output port, through delay cells that drive it alone:
a buffer turns into an inverter, a NAND into a NOR, an AND into an OR, or the reverse. Where the path meets a
net with other loads first, the last delay cell turns into an inverter."""

import argparse
import re
import sys
from pathlib import Path

SWAPS = {
    "buf": ("inv", {"X": "Y"}),
    "inv": ("buf", {"Y": "X"}),
    "nand2": ("nor2", {}),
    "nor2": ("nand2", {}),
    "and2": ("or2", {}),
    "or2": ("and2", {}),
}
PASSING = re.compile(r"sg13g2_dlygate\w+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CELL = re.compile(r"sg13g2_(\w+?)_(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # NETS
    drivers, loads = {}, {}
    for instance in INSTANCE.finditer(text):
        if instance[1].startswith("sg13g2_antenna"):
            continue
        for pin, net in PIN.findall(instance[3]):
            if pin in OUTPUT_PINS:
                drivers[net] = instance
            else:
                loads[net] = loads.get(net, 0) + 1

    # PATH FROM THE PORT
    net = args.port
    if not re.search(rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(net.split('[')[0])}\s*;", text, re.M):
        sys.exit(f"make_bad: {args.netlist} has no output port {net}")
    while True:
        instance = drivers.get(net)
        if instance is None:
            sys.exit(f"make_bad: no cell drives {net} on the path from {args.port}")
        if loads.get(net, 0) != (0 if net == args.port else 1):
            sys.exit(f"make_bad: {net} on the path from {args.port} has {loads.get(net, 0)} loads")
        cell, name = instance[1], instance[2]
        kind = CELL.fullmatch(cell)
        if kind and kind[1] in SWAPS:
            break
        if not PASSING.fullmatch(cell):
            sys.exit(f"make_bad: {name} ({cell}) on the path from {args.port} has no swap")
        source = dict(PIN.findall(instance[3]))["A"]
        if loads.get(source, 0) != 1:
            break
        net = source

    # SWAP
    swap, pins = ("inv", {"X": "Y"}) if PASSING.fullmatch(cell) else SWAPS[kind[1]]
    new_cell = f"sg13g2_{swap}_{kind[2]}"
    body = instance[3]
    for old_pin, new_pin in pins.items():
        body = body.replace(f".{old_pin}(", f".{new_pin}(")
    start, end = instance.span(3)
    head = text[instance.start():start].replace(cell, new_cell, 1)
    Path(args.output).write_text(text[:instance.start()] + head + body + text[end:])
    print(f"make_bad: {name} on the path to {args.port} is a {new_cell} in place of a {cell} in {args.output}")


if __name__ == "__main__":
    main()
