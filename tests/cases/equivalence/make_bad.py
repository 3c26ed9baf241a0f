#!/usr/bin/env python3
"""Turns the first two-input NAND of a netlist into a NOR, outside the spare cells."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    for match in re.finditer(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, re.M):
        if not match[3].startswith("spare_"):
            break
    else:
        sys.exit(f"make_bad: {args.netlist} has no sg13g2_nand2_1 outside the spares")
    Path(args.output).write_text(text[:match.start()] + f"{match[1]}sg13g2_nor2_1{match[2]}{match[3]}" + text[match.end():])
    print(f"make_bad: {match[3]} is a NOR in {args.output}")


if __name__ == "__main__":
    main()
