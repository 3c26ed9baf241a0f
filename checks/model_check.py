#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

LIMIT = 0.010  # ns
CHECK_TYPES = {"setup_rising": "setup_rise", "setup_falling": "setup_fall",
               "hold_rising": "hold_rise", "hold_falling": "hold_fall",
               "recovery_rising": "setup_rise", "recovery_falling": "setup_fall",
               "removal_rising": "hold_rise", "removal_falling": "hold_fall"}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    root = Group("root", [])
    stack = [root]
    try:
        read_groups(tokens, stack)
    except (ValueError, IndexError):
        raise ValueError(f"{path}: cannot parse the Liberty file") from None
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def read_groups(tokens, stack):
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        follow = tokens[position + 1]
        if follow == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attrs[name] = " ".join(value)
            position += 1
        elif follow == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex[name] = args
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"cannot parse at '{name} {follow}'")


def numbers(args):
    return [[float(value) for value in arg.split(",")] for arg in args]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    """Bi- or linear interpolation of a table at the values of its variables."""
    template = templates.get(table.args[0], {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
    axes = [numbers(table.complex.get(f"index_{axis}") or template[f"index_{axis}"])[0]
            for axis in range(1, len(variables) + 1)]
    rows = numbers(table.complex["values"])
    if not variables:
        return rows[0][0]
    low1, high1, weight1 = interpolate(axes[0], point[variables[0]])
    if len(variables) == 1:
        row = rows[0]
        return row[low1] + weight1 * (row[high1] - row[low1])
    low2, high2, weight2 = interpolate(axes[1], point[variables[1]])
    low = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
    high = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
    return low + weight1 * (high - low)


def model_arcs(path, slews, loads):
    """Arcs of the model at the block's port slews and loads, keyed (port, clock, arc, rf)."""
    library = parse_liberty(path).groups[0]
    if library.attrs.get("time_unit") != "1ns" or library.complex.get("capacitive_load_unit") != ["1", "pF"]:
        raise ValueError(f"{path}: units other than ns and pF")
    templates = {group.args[0]: {**group.attrs, **group.complex} for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs, ports = {}, {}
    for pin in pins:
        port = pin.args[0]
        ports[port] = pin.attrs.get("clock") == "true"
        # Two groups of an edge arc hold late and early times, and the early
        # one carries an sdf_cond. A group alone serves both.
        edge_groups = {}
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin")
            if kind in CLOCK_TYPES:
                continue
            if kind in CHECK_TYPES:
                edge = CHECK_TYPES[kind][-4:]
                for table in timing.groups:
                    rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if rf is None:
                        raise ValueError(f"{path}: {port} {kind} has a table {table.kind}")
                    point = {"related_pin_transition": slews[clock][edge == "fall"],
                             "constrained_pin_transition": slews[port][rf == "fall"]}
                    arcs[(port, clock, CHECK_TYPES[kind], rf)] = lookup(table, templates, point)
            elif kind in EDGE_TYPES:
                edge_groups.setdefault((clock, EDGE_TYPES[kind]), []).append(timing)
            else:
                raise ValueError(f"{path}: {port} has an arc of type {kind}")
        for (clock, edge), groups in edge_groups.items():
            if len(groups) > 2 or (len(groups) == 2 and sum("sdf_cond" in group.attrs for group in groups) != 1):
                raise ValueError(f"{path}: {port} has {len(groups)} {edge} arcs from {clock} that cannot be told apart")
            for group in groups:
                early = "sdf_cond" in group.attrs
                sides = ["min", "max"] if len(groups) == 1 else ["min" if early else "max"]
                for table in group.groups:
                    rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if rf is None:
                        continue
                    # The timer counts the model pin's own capacitance into its load.
                    capacitance = float(pin.attrs.get(f"{rf}_capacitance", pin.attrs.get("capacitance", 0.0)))
                    point = {"input_net_transition": slews[clock][edge == "fall"],
                             "total_output_net_capacitance": loads.get(port, 0.0) + capacitance}
                    for side in sides:
                        arcs[(port, clock, f"{side}_{edge}", rf)] = lookup(table, templates, point)
    return arcs, ports


# BLOCK
def block_times(path):
    slews, times = {}, {"sdc": {}, "plain": {}, "underated": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] == "slew":
            slews[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] in times and len(fields) == 6:
            times[fields[0]][tuple(fields[1:5])] = float(fields[5])
        else:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    if not slews or not all(times.values()):
        raise ValueError(f"{path}: no slews or no times")
    return slews, times


def names(command, text):
    return [braced or plain for braced, plain in re.findall(command + r" (?:\{([^}]+)\}|([^\s\]]+))\]", text)]


def constraints(path):
    """Port loads, the clocks that each port is timed against, the exceptions from ports and the derates."""
    text = open(path).read().replace("\\\n", " ")
    loads, port_clocks, exceptions, derates = {}, {}, {}, []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = names("get_ports", line)
        if words[0] == "set_load":
            for port in ports:
                loads[port] = float(words[-3])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            for port in ports:
                port_clocks.setdefault(port, set()).update(names("get_clocks", line) or ["none"])
        elif words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            start = re.search(r"-from (.*?)(?: -to | -through |$)", line)
            options = [word for word in words[1:] if word.startswith("-") and word not in ("-from", "-to", "-through")]
            value = words[-1] if re.fullmatch(r"[0-9.]+", words[-1]) else ""
            for port in names("get_ports", start.group(1) if start else ""):
                exceptions.setdefault(port, []).append(" ".join([words[0], *options, value]).strip())
        elif words[0] == "set_timing_derate":
            derates.append(f"{words[1][1:]} {float(words[-1]):g}")
    return loads, port_clocks, exceptions, " and ".join(derates) or "none"


# COMPARISON
# A difference is explained where the model meets the block's timing without
# the derates (delay arcs only, as the top level derates them again) or
# without the exceptions that start at the port.
def cause(key, model, times, sdc):
    loads, port_clocks, exceptions, derates = sdc
    port, clock, arc, rf = key
    hint = ""
    if port_clocks.get(port) and clock not in port_clocks[port]:
        hint = f"; port timed against {' and '.join(sorted(port_clocks[port]))} in the constraints"
    underated, plain = times["underated"].get(key), times["plain"].get(key)
    if arc[:3] in ("max", "min") and underated is not None and abs(model - underated) <= LIMIT:
        return True, f"delay arc without the derates ({derates}), which the top level applies" + hint
    if plain is not None and abs(model - plain) <= LIMIT:
        other_side = "-hold" if arc.startswith("setup") else "-setup"
        named = " and ".join(item for item in exceptions.get(port, []) if other_side not in item) or "an exception"
        return True, f"{named} from the port, which the model leaves out" + hint
    return False, hint[2:]


def compare(corner, model_path, block_path, sdc, report):
    slews, times = block_times(block_path)
    model, clock_ports = model_arcs(model_path, slews, sdc[0])
    faults, lines, notes = [], [], {}
    for port in sorted(set(slews) ^ set(clock_ports)):
        faults.append(f"FAIL {corner} {port} is a port of only one of the model and the block")
    report.write(f"\n{corner.upper()}\n{'port':24} {'clock':9} {'arc':10} {'rf':4} "
                 f"{'model':>9} {'block':>9} {'diff':>9}  cause\n")
    for key in sorted(set(model) | set(times["sdc"])):
        port, clock, arc, rf = key
        model_value, block_value = model.get(key), times["sdc"].get(key)
        if model_value is None or block_value is None:
            reason = "no arc in the model" if model_value is None else "no path in the block"
            shown = [f"{'-':>9}" if value is None else f"{value:9.3f}" for value in (model_value, block_value)]
            report.write(f"{port:24} {clock:9} {arc:10} {rf:4} {shown[0]} {shown[1]} {'-':>9}  {reason}\n")
            faults.append(f"FAIL {corner} {port} {clock} {arc} {rf} {reason}")
            continue
        diff = model_value - block_value
        explained, reason = cause(key, model_value, times, sdc) if abs(diff) > LIMIT else (True, "")
        report.write(f"{port:24} {clock:9} {arc:10} {rf:4} {model_value:9.3f} {block_value:9.3f} {diff:9.3f}  {reason}\n")
        line = f"{corner} {port} {clock} {arc} {rf} model {model_value:.3f} block {block_value:.3f} diff {diff:+.3f}"
        if not explained:
            faults.append(f"FAIL {line}  {reason or 'unexplained'}")
        elif reason:
            notes.setdefault(reason, []).append((abs(diff), line))
    for reason, arcs in notes.items():
        worst = max(arcs)[1].split(" model ")
        lines.append(f"NOTE {corner} {len(arcs)} arcs, largest at {worst[0][len(corner) + 1:]} (model {worst[1]}): {reason}")
    silent = sorted(port for port, is_clock in clock_ports.items() if not is_clock
                    and not any(key[0] == port for key in model) and not any(key[0] == port for key in times["sdc"]))
    lines.append(f"{corner}: {len(model)} model arcs, {len(times['sdc'])} block paths, {len(faults)} faults, "
                 f"{sum(map(len, notes.values()))} explained; no arc and no path at {len(silent)} ports: {' '.join(silent)}")
    return faults, faults + lines


def main():
    parser = argparse.ArgumentParser(description="Compare timing models with the block's own timing")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "TIMES"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    faults = 0
    with open(args.report, "w") as report:
        sdc = constraints(args.sdc)
        for corner, model_path, block_path in args.corner:
            try:
                found, lines = compare(corner, model_path, block_path, sdc, report)
            except Exception as error:
                found, lines = [error], [f"FAIL {corner} cannot compare: {type(error).__name__} {error}"]
            faults += len(found)
            print("\n".join(lines))
    print("FAIL" if faults else "PASS", f"timing models against the block: {faults} faults over {LIMIT * 1000:.0f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
