#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LATE_CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
EARLY_CHECKS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path",
              "rising_edge", "falling_edge")
MATCH = 1e-6


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced braces")


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def templates(text):
    found = {}
    for template in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[template.start():group_end(text, template.start())]
        variables = dict(re.findall(r"\b(variable_[12])\s*:\s*(\w+)\s*;", body))
        indexes = {name: numbers(values)[0] for name, values in re.findall(r"\b(index_[12])\s*\(([^)]*)\)", body)}
        found[template[1]] = (variables, indexes)
    return found


# TABLES
# Each delay and check table whose variable is an input's own slew, with
# the input, the edge at it and the side of the analysis.
def slew_tables(text):
    library = templates(text)
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin_end = group_end(text, pin.start())
        pin_body = text[pin.start():pin_end]
        if re.search(r"\bclock\s*:\s*true\s*;", pin_body.split("timing", 1)[0]):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_start = pin.start() + timing.start()
            timing_end = group_end(text, timing_start)
            body = text[timing_start:timing_end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", body)
            kind = kind[1] if kind else "combinational"
            related = re.search(r'\brelated_pin\s*:\s*"([^"]+)"\s*;', body)[1]
            early = "sdf_cond" in body
            sense = re.search(r"\btiming_sense\s*:\s*(\w+)\s*;", body)
            sense = sense[1] if sense else "positive_unate"
            if kind in CLOCK_ARCS:
                continue
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{", body):
                table_start = timing_start + table.start()
                table_end = group_end(text, table_start)
                table_body = text[table_start:table_end]
                rf = "fall" if "fall" in table[1] else "rise"
                if kind in LATE_CHECKS + EARLY_CHECKS:
                    variable, port, edge = "constrained_pin_transition", pin[1], rf
                    side = "max" if kind in LATE_CHECKS else "min"
                elif kind == "combinational":
                    if sense == "non_unate":
                        raise ValueError(f"{pin[1]} has a non-unate arc from {related}")
                    variable, port = "input_net_transition", related
                    edge = rf if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[rf]
                    single = len([other for other in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body)
                                  if f'related_pin : "{related}"' in pin_body[other.start():group_end(pin_body, other.start())]]) == 1
                    side = "both" if single else "min" if early else "max"
                else:
                    raise ValueError(f"{pin[1]} has an arc of type {kind}")
                variables, indexes = library.get(table[2], ({}, {}))
                axis = [name for name, value in variables.items() if value == variable]
                if not axis:
                    continue
                own = {name: numbers(values)[0] for name, values in re.findall(r"\b(index_[12])\s*\(([^)]*)\)", table_body)}
                index = own.get(axis[0].replace("variable", "index"), indexes.get(axis[0].replace("variable", "index")))
                values = re.search(r"\bvalues\s*\((.*?)\)\s*;", table_body, re.S)
                yield {"port": port, "edge": edge, "side": side, "kind": kind, "axis": axis[0], "index": index,
                       "rows": numbers(values[1]), "start": table_start + values.start(1), "end": table_start + values.end(1),
                       "name": f"{pin[1]} {related} {kind} {table[1]}"}


# SHIFTS
# Each line holds the late rise and fall and the early rise and fall
# shifts with the derates, then the same without them.
def read_shifts(path):
    shifts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 10:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
        port, slew, values = fields[0], float(fields[1]), [float(field) for field in fields[2:]]
        named = {}
        for derates, start in (("derated", 0), ("underated", 4)):
            for offset, (side, edge) in enumerate((("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))):
                named[(derates, side, edge)] = values[start + offset]
        shifts.setdefault(port, []).append((slew, named))
    if not shifts:
        raise ValueError(f"{path}: no shifts")
    return shifts


def shift_at(shifts, port, slew, derates, side, edge):
    for known, values in shifts.get(port, []):
        if abs(known - slew) <= MATCH:
            return values[(derates, side, edge)]
    raise ValueError(f"no wire shift of {port} at slew {slew:g}")


def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def correct(text, shifts):
    edits, changed, largest = [], 0, (0.0, "")
    for table in slew_tables(text):
        # The writer's checks hold the derates and its delay arcs do not.
        derates = "underated" if table["kind"] == "combinational" else "derated"
        if table["side"] == "both":
            late = [shift_at(shifts, table["port"], slew, derates, "max", table["edge"]) for slew in table["index"]]
            early = [shift_at(shifts, table["port"], slew, derates, "min", table["edge"]) for slew in table["index"]]
            if max(abs(a - b) for a, b in zip(late, early)) > MATCH:
                raise ValueError(f"{table['name']} serves early and late with different wire shifts")
            side = "max"
        else:
            side = table["side"]
        offsets = [shift_at(shifts, table["port"], slew, derates, side, table["edge"]) for slew in table["index"]]
        # An early check is met by a later arrival, a late one needs it.
        if table["kind"] in EARLY_CHECKS:
            offsets = [-offset for offset in offsets]
        if max(abs(offset) for offset in offsets) <= MATCH:
            continue
        rows = table["rows"]
        if table["axis"] == "variable_1" and len(rows) > 1:
            rows = [[value + offsets[row] for value in values] for row, values in enumerate(rows)]
        else:
            rows = [[value + offsets[column] for column, value in enumerate(values)] for values in rows]
        if any(len(values) != len(table["index"]) for values in rows) and not (table["axis"] == "variable_1" and len(rows) > 1):
            raise ValueError(f"{table['name']}: the values do not fit the index")
        edits.append((table["start"], table["end"], ",\\\n ".join(f'"{",".join(number(value) for value in values)}"'
                                                                  for values in rows)))
        changed += 1
        largest = max(largest, (max(abs(offset) for offset in offsets), table["name"]))
    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    return text, changed, largest


def main():
    parser = argparse.ArgumentParser(description="Input wire delays against slew in a timing model's tables")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--ports", help="write each input with the slews of its table indexes to this file")
    parser.add_argument("--shifts", help="wire shifts by input and slew, from the block")
    parser.add_argument("-o", "--output", help="corrected model")
    args = parser.parse_args()
    text = Path(args.lib).read_text()
    try:
        if args.ports:
            slews = {}
            for table in slew_tables(text):
                slews.setdefault(table["port"], set()).update(table["index"])
            if not slews:
                raise ValueError(f"{args.lib}: no table with an input's slew")
            Path(args.ports).write_text("".join(f"{port} {' '.join(str(slew) for slew in sorted(values))}\n"
                                                for port, values in sorted(slews.items())))
            print(f"model slews: {len(slews)} inputs with slew tables in {args.lib}")
        elif args.shifts and args.output:
            corrected, changed, largest = correct(text, read_shifts(args.shifts))
            Path(args.output).write_text(corrected)
            print(f"model slews: {changed} tables take the input wire's delay at each slew, "
                  f"largest shift {largest[0] * 1000:.1f} ps at {largest[1] or 'none'}")
        else:
            parser.error("name --ports, or --shifts with --output")
    except (OSError, ValueError) as error:
        print(f"model slews: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
