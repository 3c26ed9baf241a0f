#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RETYPED = {"setup_rising": "recovery_rising", "setup_falling": "recovery_falling",
           "hold_rising": "removal_rising", "hold_falling": "removal_falling"}


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Types the check arcs of reset pins as recovery and removal")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("lib")
    args = parser.parse_args()
    text = Path(args.lib).read_text()

    # The writer types every check as setup or hold. A reset pin that has
    # any other arc, or none, cannot be retyped safely.
    edits = []
    for name in args.pins:
        pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(name)}"?\s*\)', text)
        if not pin:
            sys.exit(f"retype_resets: no pin {name} in {args.lib}")
        body_end = group_end(text, pin.start())
        kinds = []
        for kind in re.finditer(r"\btiming_type\s*:\s*(\w+)\s*;", text[pin.start():body_end]):
            if kind[1] not in RETYPED:
                sys.exit(f"retype_resets: {name} has an arc of type {kind[1]}")
            edits.append((pin.start() + kind.start(1), pin.start() + kind.end(1), RETYPED[kind[1]]))
            kinds.append(RETYPED[kind[1]])
        if not any(kind.startswith("recovery") for kind in kinds) or not any(kind.startswith("removal") for kind in kinds):
            sys.exit(f"retype_resets: {name} lacks a setup or a hold arc to retype ({' '.join(kinds) or 'no arcs'})")
        print(f"retype_resets: {name} {' '.join(kinds)}")

    for start, end, kind in sorted(edits, reverse=True):
        text = text[:start] + kind + text[end:]
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
