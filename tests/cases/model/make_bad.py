#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    sys.exit("make_bad: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing model with one table of one arc shifted")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True, help="related pin of the arc")
    parser.add_argument("--type", required=True, help="timing_type of the arc")
    parser.add_argument("--table", required=True, help="table group, such as rise_constraint")
    parser.add_argument("--add", type=float, required=True, help="ns added to every value of the table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.lib).read_text()

    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)', text)
    if not pin:
        sys.exit(f"make_bad: no pin {args.pin}")
    pin_end = group_end(text, pin.start())
    arcs = []
    for arc in re.finditer(r"\btiming\s*\(\s*\)", text[pin.start():pin_end]):
        body = text[pin.start() + arc.start():group_end(text, pin.start() + arc.start())]
        if re.search(rf'related_pin\s*:\s*"{re.escape(args.related)}"\s*;', body) \
                and re.search(rf"timing_type\s*:\s*{args.type}\s*;", body):
            arcs.append(pin.start() + arc.start())
    if len(arcs) != 1:
        sys.exit(f"make_bad: {len(arcs)} {args.type} arcs of {args.pin} from {args.related}")
    arc_end = group_end(text, arcs[0])
    table = re.search(rf"\b{args.table}\s*\(", text[arcs[0]:arc_end])
    if not table:
        sys.exit(f"make_bad: no {args.table} in the arc")
    table_start = arcs[0] + table.start()
    table_end = group_end(text, table_start)
    values = re.search(r"values\s*\((.*?)\)\s*;", text[table_start:table_end], re.S)
    shifted = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + args.add:.5f}",
                     values[1])
    start = table_start + values.start(1)
    Path(args.output).write_text(text[:start] + shifted + text[table_start + values.end(1):])
    print(f"make_bad: {args.pin} {args.type} {args.table} from {args.related} raised by {args.add} ns in {args.output}")


if __name__ == "__main__":
    main()
