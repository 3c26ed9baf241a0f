#!/usr/bin/env python3
"""Makes a bad abstract LEF from a good one: one pin moved to another layer, or one port of a pin dropped."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--layer", help="layer that every shape of the pin moves to")
    action.add_argument("--drop-port", action="store_true", help="drop the last port of the pin")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.lef).read_text()

    block = re.search(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"make_bad: no pin {args.pin} in {args.lef}")
    pin = block[0]

    # WRONG LAYER
    if args.layer:
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", pin, re.M))
        if not layers or args.layer in layers:
            sys.exit(f"make_bad: pin {args.pin} is on {' '.join(sorted(layers)) or 'no layer'}")
        pin = re.sub(r"^(\s*LAYER )\S+ ;", rf"\g<1>{args.layer} ;", pin, flags=re.M)

    # MISSING PORT
    else:
        ports = list(re.finditer(r"^\s*PORT\n.*?^\s*END\n", pin, re.S | re.M))
        if len(ports) < 2:
            sys.exit(f"make_bad: pin {args.pin} has {len(ports)} ports")
        pin = pin[:ports[-1].start()] + pin[ports[-1].end():]

    Path(args.output).write_text(text[:block.start()] + pin + text[block.end():])


if __name__ == "__main__":
    main()
