#!/usr/bin/env python3
"""Makes a bad placed DEF from a good one: a fill pin moved to the west edge, bank (0, 0) flipped and a scan flop made plain."""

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

    # PIN ON THE WRONG EDGE
    pin = re.compile(r"(- fill_tvalid \+ NET.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    text, pins = pin.subn(lambda match: f"{match[1]}100 {int(match[3]) // 2}{match[4]}E", text, count=1)

    # FLIPPED BANK
    bank = re.compile(r"(- u_row0\W+u_bank0\W+u_macro \S+ .*?\+ FIXED \( -?\d+ -?\d+ \) )N\b")
    text, banks = bank.subn(r"\1FS", text, count=1)

    # PLAIN FLIP-FLOP
    flop = re.compile(r"^(\s+- \S+ )sg13g2_sdfrbp_1 ", re.M)
    text, flops = flop.subn(r"\1sg13g2_dfrbp_1 ", text, count=1)

    if pins != 1 or banks != 1 or flops != 1:
        sys.exit(f"make_bad: found {pins} fill_tvalid pin, {banks} bank (0, 0) and {flops} scan flop to spoil")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
