#!/usr/bin/env python3
import argparse
import bisect
import itertools
import re
import sys

LIMIT = 0.010  # ns
CAPACITANCE_LIMIT = 0.001  # pF
CHECK_TYPES = {"setup_rising": "setup_rise", "setup_falling": "setup_fall",
               "hold_rising": "hold_rise", "hold_falling": "hold_fall",
               "recovery_rising": "recovery_rise", "recovery_falling": "recovery_fall",
               "removal_rising": "removal_rise", "removal_falling": "removal_fall"}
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


def table_axes(table, templates):
    """The variables of a table with their index values."""
    template = templates.get(table.args[0], {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
    return [(variable, numbers(table.complex.get(f"index_{axis}") or template[f"index_{axis}"])[0])
            for axis, variable in enumerate(variables, 1)]


def lookup(table, templates, point):
    """Bi- or linear interpolation of a table at the values of its variables."""
    axes = table_axes(table, templates)
    rows = numbers(table.complex["values"])
    if not axes:
        return rows[0][0]
    low1, high1, weight1 = interpolate(axes[0][1], point[axes[0][0]])
    if len(axes) == 1:
        row = rows[0]
        return row[low1] + weight1 * (row[high1] - row[low1])
    low2, high2, weight2 = interpolate(axes[1][1], point[axes[1][0]])
    low = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
    high = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
    return low + weight1 * (high - low)


def corner_points(table, templates):
    """Each combination of the ends of the table's own index."""
    ends = [[(variable, axis[0]), (variable, axis[-1])] for variable, axis in table_axes(table, templates)]
    return [dict(corner) for corner in itertools.product(*ends)]


def arc_tables(path):
    """Each delay and check table of the model, keyed (port, clock, arc, rf), with
    the port and edge that each of its variables stands for."""
    library = parse_liberty(path).groups[0]
    if library.attrs.get("time_unit") != "1ns" or library.complex.get("capacitive_load_unit") != ["1", "pF"]:
        raise ValueError(f"{path}: units other than ns and pF")
    templates = {group.args[0]: {**group.attrs, **group.complex} for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    tables, transitions, ports = [], [], {}
    for pin in pins:
        port = pin.args[0]
        ports[port] = pin.attrs.get("clock") == "true"
        # Two groups of an edge or combinational arc hold late and early
        # times, and the early one carries an sdf_cond. A group alone serves
        # both.
        delay_groups = {}
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            if kind in CLOCK_TYPES:
                continue
            if kind in CHECK_TYPES:
                edge = CHECK_TYPES[kind][-4:]
                for table in timing.groups:
                    rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if rf is None:
                        raise ValueError(f"{path}: {port} {kind} has a table {table.kind}")
                    sources = {"related_pin_transition": ("slew", related, edge == "fall"),
                               "constrained_pin_transition": ("slew", port, rf == "fall")}
                    tables.append(((port, related, CHECK_TYPES[kind], rf), table, sources))
            elif kind in EDGE_TYPES:
                delay_groups.setdefault((related, EDGE_TYPES[kind]), []).append(timing)
            elif kind == "combinational":
                delay_groups.setdefault((related, "comb"), []).append(timing)
            else:
                raise ValueError(f"{path}: {port} has an arc of type {kind}")
        for (related, edge), groups in delay_groups.items():
            if len(groups) > 2 or (len(groups) == 2 and sum("sdf_cond" in group.attrs for group in groups) != 1):
                raise ValueError(f"{path}: {port} has {len(groups)} {edge} arcs from {related} that cannot be told apart")
            for group in groups:
                early = "sdf_cond" in group.attrs
                sides = ["min", "max"] if len(groups) == 1 else ["min" if early else "max"]
                sense = group.attrs.get("timing_sense", "positive_unate")
                if edge == "comb" and sense == "non_unate":
                    raise ValueError(f"{path}: {port} has a non-unate arc from {related}")
                for table in group.groups:
                    rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    slew_rf = {"rise_transition": "rise", "fall_transition": "fall"}.get(table.kind)
                    if rf is None and slew_rf is None:
                        continue
                    rf = rf or slew_rf
                    # An edge arc starts at the clock's edge. A combinational
                    # arc starts at the related input's own edge, the same as
                    # the output's or, for a negative-unate arc, the other.
                    if edge == "comb":
                        falling = (rf == "fall") != (sense == "negative_unate")
                    else:
                        falling = edge == "fall"
                    # The timer counts the model pin's own capacitance into its load.
                    capacitance = float(pin.attrs.get(f"{rf}_capacitance", pin.attrs.get("capacitance", 0.0)))
                    sources = {"input_net_transition": ("slew", related, falling),
                               "total_output_net_capacitance": ("load", port, capacitance)}
                    for side in sides:
                        if slew_rf:
                            transitions.append(((port, related, side, rf), table, sources))
                        else:
                            tables.append(((port, related, f"{side}_{edge}", rf), table, sources))
    return tables, transitions, templates, ports


def pin_capacitances(path):
    """Each model pin's direction and largest capacitance."""
    library = parse_liberty(path).groups[0]
    cell = library.find("cell")[0]
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    found = {}
    for pin in pins:
        values = [float(pin.attrs[name]) for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if name in pin.attrs]
        found[pin.args[0]] = (pin.attrs.get("direction"), max(values) if values else None)
    return found


def point_value(source, slews, loads):
    """A table variable's value at the block's port slews and loads."""
    kind, port, extra = source
    if kind == "slew":
        return slews[port][extra]
    return loads.get(port, 0.0) + extra


def model_arcs(path, slews, loads):
    """Arcs of the model at the block's port slews and loads, keyed (port, clock, arc, rf)."""
    tables, _, templates, ports = arc_tables(path)
    arcs = {}
    for key, table, sources in tables:
        point = {variable: point_value(source, slews, loads) for variable, source in sources.items()}
        arcs[key] = lookup(table, templates, point)
    return arcs, ports


# BLOCK
def block_times(path):
    slews, times = {}, {"sdc": {}, "underated": {}, "capacitance": {}}
    for line in open(path):
        fields = line.split()
        if fields[0] == "slew":
            slews[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "cap" and len(fields) == 4:
            times["capacitance"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] in times and len(fields) == 6:
            times[fields[0]][tuple(fields[1:5])] = float(fields[5])
        else:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    if not slews or not times["sdc"] or not times["capacitance"]:
        raise ValueError(f"{path}: no slews, no times or no capacitances")
    return slews, times


def corner_times(path):
    """The block at each point of the table corners: port slews and loads, and times."""
    points = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
        point = points.setdefault(fields[0], {"slews": {}, "loads": {}, "output_slews": {}, "sdc": {}, "underated": {}})
        if fields[1] == "slew" and len(fields) == 5:
            point["slews"][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[1] == "load" and len(fields) == 4:
            point["loads"][fields[2]] = float(fields[3])
        elif fields[1] == "oslew" and len(fields) == 7:
            values = [float(field) for field in fields[3:]]
            point["output_slews"][fields[2]] = dict(zip((("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")),
                                                        values))
        elif fields[1] in ("sdc", "underated") and len(fields) == 7:
            point[fields[1]][tuple(fields[2:6])] = float(fields[6])
        else:
            raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    if not points or any(not point["slews"] or not point["loads"] or not point["output_slews"] or not point["sdc"]
                         or not point["underated"] for point in points.values()):
        raise ValueError(f"{path}: no points, or a point without slews, loads, output slews or times")
    return points


def names(command, text):
    return [braced or plain for braced, plain in re.findall(command + r" (?:\{([^}]+)\}|([^\s\]]+))\]", text)]


def constraints(path):
    """Port loads, the clocks that each port is timed against and the derates."""
    text = open(path).read().replace("\\\n", " ")
    loads, port_clocks, derates = {}, {}, []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = names("get_ports", line)
        if words[0] == "set_load":
            for port in ports:
                loads[port] = float(words[-3])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clocks = names("get_clocks", line)
            if not clocks:
                raise ValueError(f"{path}: port delay without a clock: {line.strip()}")
            for port in ports:
                port_clocks.setdefault(port, set()).update(clocks)
        elif words[0] == "set_timing_derate":
            derates.append(f"{words[1][1:]} {float(words[-1]):g}")
    return loads, port_clocks, " and ".join(derates) or "none"


def bounded(key, port_clocks):
    """Whether the mode's constraints time the path of an arc: a check or an
    edge arc only against the port's own clocks, an input to an output only
    where both ports have a clock."""
    port, related, arc, _ = key
    if arc.endswith("_comb"):
        return bool(port_clocks.get(port)) and bool(port_clocks.get(related))
    return related in port_clocks.get(port, ())


def arc_type(key):
    kind = key[2].split("_")[0]
    if key[2].endswith("_comb"):
        return "combinational"
    return "clock-to-output" if kind in ("max", "min") else kind


VARIABLE_NAMES = {"related_pin_transition": "related slew", "constrained_pin_transition": "slew",
                  "input_net_transition": "input slew", "total_output_net_capacitance": "load"}
TOLERANCE = 1e-5  # ns and pF


def compare_corners(label, model_path, points, keys, derates, report):
    """Each table of the arcs in keys at the ends of its own index, against the
    block timed at the point that has the same slews and load. A table that
    lacks a variable is compared at every point that matches the others."""
    tables, transitions, templates, _ = arc_tables(model_path)
    faults, largest, compared, corners = [], {}, 0, 0
    report.write(f"\n{label.upper()} AT THE TABLE CORNERS\n{'port':24} {'related':12} {'arc':14} {'rf':4} "
                 f"{'corner':34} {'point':5} {'model':>9} {'block':>9} {'diff':>9}  cause\n")
    for key, table, sources in tables:
        if key not in keys:
            continue
        port, related, arc, rf = key
        for corner in corner_points(table, templates):
            corners += 1
            where = " ".join(f"{VARIABLE_NAMES[variable]} {value:g}" for variable, value in corner.items()) or "scalar"
            matched = [name for name, point in sorted(points.items())
                       if all(abs(point_value(sources[variable], point["slews"], point["loads"]) - value) <= TOLERANCE
                              for variable, value in corner.items())]
            if not matched:
                faults.append(f"FAIL {label} {' '.join(key)} at {where}: the block was timed at no point of this corner")
                continue
            model_value = lookup(table, templates, corner)
            for name in matched:
                block_value = points[name]["sdc"].get(key)
                if block_value is None:
                    faults.append(f"FAIL {label} {' '.join(key)} at {where}: no path in the block at point {name}")
                    continue
                compared += 1
                diff = model_value - block_value
                underated = points[name]["underated"].get(key)
                delay = arc_type(key) in ("clock-to-output", "combinational")
                excused = abs(diff) > LIMIT and delay and underated is not None and abs(model_value - underated) <= LIMIT
                size = min(abs(diff), abs(model_value - underated)) if delay and underated is not None else abs(diff)
                largest[arc_type(key)] = max(largest.get(arc_type(key), (0.0, "")), (size, f"{' '.join(key)} at {where}"))
                cause = f"delay arc without the derates ({derates})" if excused else ""
                report.write(f"{port:24} {related:12} {arc:14} {rf:4} {where:34} {name:5} "
                             f"{model_value:9.3f} {block_value:9.3f} {diff:9.3f}  {cause}\n")
                if abs(diff) > LIMIT and not excused:
                    line = (f"FAIL {label} {' '.join(key)} at {where} (point {name}) model {model_value:.3f} "
                            f"block {block_value:.3f} diff {diff:+.3f}")
                    if delay and underated is not None:
                        line += f", without the derates block {underated:.3f} diff {model_value - underated:+.3f}"
                    faults.append(line)
    # OUTPUT SLEWS
    # The block gives each output one slew by side, the worst of its paths,
    # so the model's worst transition over the port's arcs at the point is
    # compared with it. Every table must stand at a corner of its index.
    by_port = {}
    for key, table, sources in transitions:
        by_port.setdefault((key[0], key[2], key[3]), []).append((key, table, sources))
    slew_comparisons = 0
    for (port, side, rf), entries in sorted(by_port.items()):
        for name, point in sorted(points.items()):
            values = []
            for key, table, sources in entries:
                at = {variable: point_value(sources[variable], point["slews"], point["loads"])
                      for variable, _ in table_axes(table, templates)}
                ends = {variable: (axis[0], axis[-1]) for variable, axis in table_axes(table, templates)}
                if any(min(abs(value - end) for end in ends[variable]) > TOLERANCE for variable, value in at.items()):
                    faults.append(f"FAIL {label} {' '.join(key)} transition: point {name} is at no corner of the table")
                    continue
                values.append(lookup(table, templates, at))
            block_value = point["output_slews"].get(port, {}).get((side, rf))
            if not values or block_value is None:
                faults.append(f"FAIL {label} {port} {side}_transition {rf} at point {name}: no slew in the model or the block")
                continue
            model_value = max(values) if side == "max" else min(values)
            diff = model_value - block_value
            slew_comparisons += 1
            largest["transition"] = max(largest.get("transition", (0.0, "")), (abs(diff), f"{port} {side} {rf} at point {name}"))
            report.write(f"{port:24} {'':12} {side + '_transition':14} {rf:4} {'':34} {name:5} "
                         f"{model_value:9.3f} {block_value:9.3f} {diff:9.3f}\n")
            if abs(diff) > LIMIT:
                faults.append(f"FAIL {label} {port} {side}_transition {rf} at point {name} model {model_value:.3f} "
                              f"block {block_value:.3f} diff {diff:+.3f}")
    summary = ", ".join(f"{kind} {size * 1000:.1f} ps" for kind, (size, _) in sorted(largest.items()))
    worst = max(largest.items(), key=lambda item: item[1][0], default=None)
    line = (f"{label} corners: {corners} table corners of {len(keys)} arcs, {compared} comparisons at "
            f"{len(points)} points, {slew_comparisons} output slews; largest difference by arc type: "
            f"{summary or 'none'}; {len(faults)} faults")
    if worst:
        line += f"; largest at {worst[1][1]}"
    return faults, [line]


# COMPARISON
# A delay arc may also meet the block's timing without the derates, which
# the chip applies again. Nothing excuses a check arc.
def compare(label, model_path, block_path, corners_path, sdc, rules, report):
    loads, port_clocks, derates = sdc
    slews, times = block_times(block_path)
    model, clock_ports = model_arcs(model_path, slews, loads)
    block = {key: value for key, value in times["sdc"].items() if bounded(key, port_clocks)}
    unbounded = len(times["sdc"]) - len(block)
    faults, lines, notes = [], [], {}
    for port in sorted(set(slews) ^ set(clock_ports)):
        faults.append(f"FAIL {label} {port} is a port of only one of the model and the block")

    # RESET PINS
    for port in rules["no_arcs"]:
        if port not in clock_ports:
            faults.append(f"FAIL {label} {port} is no port of the model")
        for key in sorted(key for key in model if port in (key[0], key[1])):
            faults.append(f"FAIL {label} {' '.join(key)} the mode times nothing from the reset pin, and the model has this arc")
    for port in rules["recovery"]:
        kinds = {key[2].split("_")[0] for key in model if key[0] == port}
        if not {"recovery", "removal"} <= kinds:
            faults.append(f"FAIL {label} {port} has no recovery and removal arcs in the model ({' '.join(sorted(kinds)) or 'no arcs'})")
        for key in sorted(key for key in model if key[0] == port and key[2].split("_")[0] in ("setup", "hold")):
            faults.append(f"FAIL {label} {' '.join(key)} a reset pin's check is typed {key[2].split('_')[0]}")

    # ARCS
    report.write(f"\n{label.upper()}\n{'port':24} {'related':12} {'arc':14} {'rf':4} "
                 f"{'model':>9} {'block':>9} {'diff':>9}  cause\n")
    for key in sorted(set(model) | set(block)):
        port, related, arc, rf = key
        model_value, block_value = model.get(key), block.get(key)
        if model_value is None or block_value is None:
            if model_value is None:
                reason = "no arc in the model"
            elif key in times["sdc"]:
                reason = f"no path in the block under the mode's clocks for the port ({' '.join(sorted(port_clocks.get(port, ()))) or 'none'})"
            else:
                reason = "no path in the block"
            shown = [f"{'-':>9}" if value is None else f"{value:9.3f}" for value in (model_value, block_value)]
            report.write(f"{port:24} {related:12} {arc:14} {rf:4} {shown[0]} {shown[1]} {'-':>9}  {reason}\n")
            faults.append(f"FAIL {label} {port} {related} {arc} {rf} {reason}")
            continue
        diff = model_value - block_value
        reason = ""
        if abs(diff) > LIMIT:
            underated = times["underated"].get(key)
            if arc.split("_")[0] in ("max", "min") and underated is not None and abs(model_value - underated) <= LIMIT:
                reason = f"delay arc without the derates ({derates}), which the chip applies"
        report.write(f"{port:24} {related:12} {arc:14} {rf:4} {model_value:9.3f} {block_value:9.3f} {diff:9.3f}  {reason}\n")
        line = f"{label} {port} {related} {arc} {rf} model {model_value:.3f} block {block_value:.3f} diff {diff:+.3f}"
        if abs(diff) > LIMIT and not reason:
            underated = times["underated"].get(key)
            if arc.split("_")[0] in ("max", "min") and underated is not None:
                line += f", without the derates block {underated:.3f} diff {model_value - underated:+.3f}"
            faults.append(f"FAIL {line}")
        elif reason:
            notes.setdefault(reason, []).append((abs(diff), line))
    # PIN CAPACITANCES
    largest_capacitance = 0.0
    for port, (direction, model_value) in sorted(pin_capacitances(model_path).items()):
        block_value = times["capacitance"].get(port)
        if model_value is None or block_value is None:
            faults.append(f"FAIL {label} {port} capacitance: none in the {'model' if model_value is None else 'block'}")
            continue
        block_value = block_value[0] if direction == "input" else block_value[1]
        largest_capacitance = max(largest_capacitance, abs(model_value - block_value))
        if abs(model_value - block_value) > CAPACITANCE_LIMIT:
            faults.append(f"FAIL {label} {port} capacitance model {model_value:.4f} block {block_value:.4f} "
                          f"diff {model_value - block_value:+.4f} pF")

    timed = {key[0] for key in block} | {key[1] for key in block if key[2].endswith("_comb")}
    carried = {key[0] for key in model} | {key[1] for key in model if key[2].endswith("_comb")}
    for port in sorted(timed - carried):
        faults.append(f"FAIL {label} {port} is timed by the mode and has no arc in the model")

    # SUMMARY
    for reason, arcs in notes.items():
        worst = max(arcs)[1].split(" model ")
        lines.append(f"NOTE {label} {len(arcs)} arcs, largest at {worst[0][len(label) + 1:]} (model {worst[1]}): {reason}")
    checks = [abs(model[key] - block[key]) for key in model if key in block and key[2].split("_")[0] not in ("max", "min")]
    delays = [min(abs(model[key] - block[key]), abs(model[key] - times["underated"].get(key, block[key])))
              for key in model if key in block and key[2].split("_")[0] in ("max", "min")]
    types = {}
    for key in model:
        kind = key[2].split("_")[0]
        kind = "combinational" if key[2].endswith("_comb") else "clock-to-output" if kind in ("max", "min") else kind
        types[kind] = types.get(kind, 0) + 1
    silent = sorted(port for port, is_clock in clock_ports.items() if not is_clock
                    and port not in carried and port not in timed)
    lines.append(f"{label}: {len(model)} model arcs ({', '.join(f'{count} {kind}' for kind, count in sorted(types.items()))}), "
                 f"{len(block)} block paths, largest difference {max(checks, default=0) * 1000:.1f} ps on checks and "
                 f"{max(delays, default=0) * 1000:.1f} ps on delays, {largest_capacitance * 1000:.2f} fF on pin "
                 f"capacitances, {len(faults)} faults; "
                 f"{unbounded} block paths to clocks that the mode does not give the port left out; "
                 f"no arc and no path at {len(silent)} ports: {' '.join(silent)}")
    if corners_path is not None:
        keys = {key for key in model if key in block}
        corner_faults, corner_lines = compare_corners(label, model_path, corner_times(corners_path), keys, derates, report)
        faults += corner_faults
        lines += corner_lines
    return faults, faults + lines


def main():
    parser = argparse.ArgumentParser(description="Compare timing models with the block's own timing")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "MODEL", "TIMES", "CORNERS"),
                        help="a corner's model, the block's times at the constraints' slews and loads, and at the table corners")
    parser.add_argument("--present-only", action="store_true", help="compare at the constraints' slews and loads alone")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--no-arcs", nargs="*", default=[], help="ports that must carry no arc")
    parser.add_argument("--recovery", nargs="*", default=[], help="ports whose checks must be recovery and removal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    rules = {"no_arcs": args.no_arcs, "recovery": args.recovery}
    faults = 0
    with open(args.report, "w") as report:
        try:
            sdc = constraints(args.sdc)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.mode} cannot read the constraints: {error}")
            return 1
        for corner, model_path, block_path, corners_path in args.corner:
            label = f"{args.mode} {corner}"
            try:
                found, lines = compare(label, model_path, block_path, None if args.present_only else corners_path,
                                       sdc, rules, report)
            except Exception as error:
                found, lines = [error], [f"FAIL {label} cannot compare: {type(error).__name__} {error}"]
            faults += len(found)
            print("\n".join(lines))
    where = "at the constraints' slews and loads" + ("" if args.present_only else " and at each table's corners")
    print("FAIL" if faults else "PASS", f"{args.mode} timing models against the block {where}: "
          f"{faults} faults over {LIMIT * 1000:.0f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
