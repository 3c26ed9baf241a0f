#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# NAMES IN THE REPORT
# The reference side names a register cell and bit (_7609_[28]:data), the
# netlist side the flip-flop instance ($_DFFE_PP_ and the like end it).
REFERENCE_POINT = re.compile(r"^(?P<cell>[^\s:\[]+)(?:\[(?P<bit>\d+)\])?:(?P<pin>\w+)$")
NETLIST_POINT = re.compile(r"^(?P<instance>\S+?):(?P<pin>\w+)$")
CELL_SUFFIX = re.compile(r"\$_\w+_$")
PORT = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")


class Unread(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_widths(text):
    """Declared range of every vector of the reference, name to (left, right)."""
    widths = {}
    for match in re.finditer(r"^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;",
                             text, re.M):
        widths[plain(match[3])] = (int(match[1]), int(match[2]))
    return widths


def expand(expression, widths):
    """Bit names of a port expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'[bhd]\w+", expression)
    if constant:
        return ["constant"] * int(constant[1])
    match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise Unread(f"the reference connects '{expression}', which is not a name")
    name = plain(match[1])
    if match[2] is None:
        if name not in widths:
            return [name]
        left, right = widths[name]
    else:
        left = int(match[2])
        right = int(match[3]) if match[3] is not None else left
    step = -1 if left >= right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Reference:
    def __init__(self, path):
        try:
            self.text = Path(path).read_text()
        except OSError as fault:
            raise Unread(f"no reference netlist: {fault}")
        self.widths = read_widths(self.text)

    def register_bit(self, cell, bit):
        instance = re.search(rf"\)\s*{re.escape(cell)}\s*\((.*?)\);", self.text, re.S)
        if not instance:
            raise Unread(f"the reference has no cell {cell}")
        output = re.search(r"\.Q\((.*?)\)\s*(?:,|$)", instance[1], re.S)
        if not output:
            raise Unread(f"cell {cell} of the reference has no Q")
        bits = expand(output[1], self.widths)
        index = int(bit or 0)
        if index >= len(bits):
            raise Unread(f"cell {cell} of the reference has no bit {index}")
        return bits[len(bits) - 1 - index]


def read_points(folder):
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as fault:
        raise Unread(f"no readable report: {fault}")
    try:
        verdict, code = report["verdict"], report["exit_code"]
        comparison = report["comparison"]
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        outputs = [difference["candidate"] for difference in comparison["differences"]]
        more_outputs = comparison["differences_truncated"]
    except (KeyError, TypeError) as fault:
        raise Unread(f"the report lacks {fault}")
    if verdict != "NOT-EQUIVALENT" or code != 1:
        raise Unread(f"the verdict is {verdict} (exit {code}), not a difference")
    if diagnosis.get("failing_found") != len(failing):
        raise Unread(f"the report lists {len(failing)} of {diagnosis.get('failing_found')} points that differ")
    try:
        undecided = int(diagnosis["undecided"])
        open_points = [point["point"] for point in diagnosis["open"]]
    except (KeyError, TypeError, ValueError) as fault:
        raise Unread(f"the report gives no undecided points: {fault}")
    if open_points and not undecided:
        raise Unread(f"the report leaves {len(open_points)} points open and none undecided")
    if not failing:
        raise Unread("the report names no point that differs")

    reference = Reference(folder / "in" / "ref.v")
    points = []
    for point in failing:
        golden, candidate = point.get("golden", ""), point.get("candidate", "")
        values = point.get("values", ["?", "?"])
        if PORT.match(golden) and golden == candidate:
            points.append((golden, "port", golden, values))
            continue
        left, right = REFERENCE_POINT.match(golden), NETLIST_POINT.match(candidate)
        if not (left and right) or left["pin"] != right["pin"]:
            raise Unread(f"cannot name the point {golden} of the reference and {candidate} of the netlist")
        name = reference.register_bit(left["cell"], left["bit"])
        register = CELL_SUFFIX.sub("", right["instance"])
        points.append((name, left["pin"], register, values))
    named = []
    for point in open_points:
        match = REFERENCE_POINT.match(point)
        try:
            named.append(reference.register_bit(match["cell"], match["bit"]) if match else point)
        except Unread:
            named.append(point)
    return points, outputs, more_outputs, undecided, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the proof's folder")
    parser.add_argument("--expect", nargs="+", metavar="REGISTER",
                        help="the registers whose data alone must differ, such as u_tap.dr_shift[28], "
                             "or with the values of the reference and the netlist, u_tap.dr_shift[28]=1/0")
    parser.add_argument("--seen-at", nargs="+", metavar="PORT", default=[],
                        help="outputs at which the difference may be seen")
    args = parser.parse_args()

    try:
        points, outputs, more_outputs, undecided, open_points = read_points(args.folder)
    except Unread as fault:
        print(f"FAIL {args.folder}: {fault}")
        sys.exit(2)

    for name, pin, register, values in points:
        paired = "" if register == name else f" paired with {register}"
        print(f"point {name} {pin}: reference {values[0]}, netlist {values[1]}{paired}")
    for output in outputs:
        print(f"seen at {output}")
    # The search may stop at the first output that differs, so others can go
    # unnamed. The points above are listed in full all the same.
    if more_outputs:
        print("the search stopped at the first output that differs")
    if undecided:
        print(f"undecided {undecided} points, such as {', '.join(open_points[:4])}")

    # VERDICT
    # Exit 1 for a wrong list, 2 for a report that cannot be read and 3 for
    # undecided points, where a point that differs may be missing.
    expected = {}
    for item in args.expect or []:
        name, _, values = item.partition("=")
        expected[name] = values.split("/") if values else None

    faults = []
    for name, pin, register, values in points:
        if args.expect is not None and (name not in expected or pin != "data" or register != name):
            faults.append(f"point {name} {pin}{'' if register == name else ' of ' + register} is not expected")
        elif expected.get(name) and expected[name] != [str(value) for value in values]:
            faults.append(f"point {name} reads {values[0]} in the reference and {values[1]} in the netlist, "
                          f"not {'/'.join(expected[name])}")
    for output in outputs:
        if args.expect is not None and output not in args.seen_at:
            faults.append(f"a difference is seen at {output}")
    for name in expected:
        if not undecided and not any(point[0] == name for point in points):
            faults.append(f"no difference at {name}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(points)} points differ, {len(args.expect)} expected")
        sys.exit(1)
    if undecided:
        print(f"UNDECIDED {len(points)} points differ as expected, and {undecided} more may differ")
        sys.exit(3)
    if args.expect is not None:
        print(f"PASS {len(points)} points differ, as expected")


if __name__ == "__main__":
    main()
