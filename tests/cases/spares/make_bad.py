#!/usr/bin/env python3
"""Turns one spare NAND of a DEF into a NOR and moves a spare flop's clock pin onto a real clock net."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    nand = re.search(r"^\s*- (spare_\w+_nand2_1_0) sg13g2_nand2_1\b", text, re.M)
    flop = re.search(r"\( (spare_\w+_dfrbp_1_0) CLK \)", text)
    clock = re.search(r"\( ((?!spare_)\S+) CLK \)", text)
    if not (nand and flop and clock):
        sys.exit("make_bad: the DEF lacks a spare NAND, a spare flop or a clocked register")
    text = text.replace(nand[0], nand[0].replace("sg13g2_nand2_1", "sg13g2_nor2_1"), 1)
    text = text.replace(flop[0], "", 1)
    text = text.replace(clock[0], f"{clock[0]} ( {flop[1]} CLK )", 1)
    Path(args.output).write_text(text)
    print(f"make_bad: {nand[1]} is a NOR, {flop[1]}/CLK moved onto the clock net of {clock[1]}")


if __name__ == "__main__":
    main()
