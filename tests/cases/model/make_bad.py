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


def find_pin(text, name):
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(name)}"?\s*\)', text)
    if not pin:
        sys.exit(f"make_bad: no pin {name}")
    return pin.start(), group_end(text, pin.start())


def find_arcs(text, pin, related, kind, late):
    """Start and end of each timing group of a pin with this related pin and type."""
    start, end = pin
    arcs = []
    for arc in re.finditer(r"\btiming\s*\(\s*\)", text[start:end]):
        arc_start = start + arc.start()
        body = text[arc_start:group_end(text, arc_start)]
        if not re.search(rf'related_pin\s*:\s*"{re.escape(related)}"\s*;', body):
            continue
        if not re.search(rf"timing_type\s*:\s*{kind}\s*;", body) and not (kind == "combinational" and "timing_type" not in body):
            continue
        if late and "sdf_cond" in body:
            continue
        arcs.append((arc_start, group_end(text, arc_start)))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing model with one fault in one arc")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", help="related pin of the arc")
    parser.add_argument("--type", help="timing_type of the arc")
    parser.add_argument("--capacitance", type=float, help="pF added to every capacitance of the pin")
    parser.add_argument("--late", action="store_true", help="the arc's late group, the one without an sdf_cond")
    parser.add_argument("--table", help="table group, such as rise_constraint")
    parser.add_argument("--add", type=float, help="ns added to every value of the table")
    parser.add_argument("--last", action="store_true", help="add to the table's last value alone, at the end of every index")
    parser.add_argument("--retype", help="new timing_type of the arc")
    parser.add_argument("--copy-from", help="pin whose arc of this type is copied to --pin")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.lib).read_text()

    # PIN CAPACITANCE
    if args.capacitance is not None:
        start, end = find_pin(text, args.pin)
        pin = re.sub(r"\b((?:rise_|fall_)?capacitance)\s*:\s*([\d.eE+-]+)\s*;",
                     lambda found: f"{found[1]} : {float(found[2]) + args.capacitance:.6f};", text[start:end])
        Path(args.output).write_text(text[:start] + pin + text[end:])
        print(f"make_bad: {args.pin} capacitance raised by {args.capacitance} pF in {args.output}")
        return
    if not args.related or not args.type:
        sys.exit("make_bad: name --related and --type of the arc")

    # EXTRA ARC
    if args.copy_from:
        if find_arcs(text, find_pin(text, args.pin), args.related, args.type, False):
            sys.exit(f"make_bad: {args.pin} already has a {args.type} arc from {args.related}")
        arcs = find_arcs(text, find_pin(text, args.copy_from), args.related, args.type, False)
        if len(arcs) != 1:
            sys.exit(f"make_bad: {len(arcs)} {args.type} arcs of {args.copy_from} from {args.related}")
        pin_end = find_pin(text, args.pin)[1] - 1
        Path(args.output).write_text(text[:pin_end] + text[slice(*arcs[0])] + "\n" + text[pin_end:])
        print(f"make_bad: {args.pin} has the {args.type} arc of {args.copy_from} from {args.related} in {args.output}")
        return

    arcs = find_arcs(text, find_pin(text, args.pin), args.related, args.type, args.late)
    if len(arcs) != 1:
        sys.exit(f"make_bad: {len(arcs)} {args.type} arcs of {args.pin} from {args.related}")
    arc_start, arc_end = arcs[0]

    # ARC TYPE
    if args.retype:
        kind = re.search(rf"timing_type\s*:\s*{args.type}\s*;", text[arc_start:arc_end])
        start = arc_start + kind.start()
        Path(args.output).write_text(text[:start] + f"timing_type : {args.retype};" + text[arc_start + kind.end():])
        print(f"make_bad: {args.pin} {args.type} arc from {args.related} typed {args.retype} in {args.output}")
        return

    # SHIFTED TABLE
    if args.table is None or args.add is None:
        sys.exit("make_bad: name --copy-from, --retype or --table with --add")
    table = re.search(rf"\b{args.table}\s*\(", text[arc_start:arc_end])
    if not table:
        sys.exit(f"make_bad: no {args.table} in the arc")
    table_start = arc_start + table.start()
    table_end = group_end(text, table_start)
    values = re.search(r"values\s*\((.*?)\)\s*;", text[table_start:table_end], re.S)
    number = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
    if args.last:
        last = list(re.finditer(number, values[1]))[-1]
        shifted = values[1][:last.start()] + f"{float(last[0]) + args.add:.5f}" + values[1][last.end():]
    else:
        shifted = re.sub(number, lambda found: f"{float(found[0]) + args.add:.5f}", values[1])
    start = table_start + values.start(1)
    Path(args.output).write_text(text[:start] + shifted + text[table_start + values.end(1):])
    print(f"make_bad: {args.pin} {args.type} {args.table} from {args.related} raised by {args.add} ns"
          f"{' at its last value' if args.last else ''} in {args.output}")


if __name__ == "__main__":
    main()
