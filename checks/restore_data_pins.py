#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "gls"))
from netlist import PIN, Netlist  # noqa: E402

DATA_PIN = "D"


def flop_of(netlist, register, which):
    driver = netlist.driver.get(register)
    if not driver or driver[1] != "Q" or DATA_PIN not in netlist.cells[driver[0]][2]:
        sys.exit(f"restore_data_pins: no flip-flop drives {register} in the {which} netlist")
    return driver[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the netlist before the revision")
    parser.add_argument("--new", required=True, help="the revised netlist")
    parser.add_argument("--register", nargs="+", required=True, help="register bits, such as u_tap.dr_shift[28]")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    for register in args.register:
        cell = flop_of(old, register, "old")
        if flop_of(new, register, "revised") != cell:
            sys.exit(f"restore_data_pins: {register} is held by another cell in the revised netlist")
        net = old.cells[cell][2][DATA_PIN]
        written = dict(PIN.findall(old.statements[old.cells[cell][0]]))[DATA_PIN]
        if net not in new.driver:
            sys.exit(f"restore_data_pins: {net}, the old data net of {register}, has no driver in the revised netlist")
        revised = new.cells[cell][2][DATA_PIN]
        new.tie(cell, DATA_PIN, written)
        print(f"restore_data_pins: {cell}/{DATA_PIN} back from {revised} to {net}")
    new.write(args.output)


if __name__ == "__main__":
    main()
