#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

# POWER
POWER_TOLERANCE = 0.001              # parts against power_mw
POWER_GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "internal_power_mw", "switching_power_mw"]

# CELL CLASSES
MACRO_MASTER = "RM_IHPSG13_2P_512x16_c2_bm_bist"
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
DIODE = re.compile(r"^sg13g2_antenna")
SPARE = re.compile(r"^spare_")
CLOCK_NAME = re.compile(r"^(clock_|clkbuf_)")
TEST_CLOCK_PAD = re.compile(r"^clock_pad_test_")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|remap|hold|split|max_cap|max_length|wire|clone)\d+(_\d+)?$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_NAME = re.compile(r"^scan_")
UNIT_NAME = re.compile(r"^(u_\w+)\.")
UNIT_CELL = re.compile(r"^u_\w+$")
NO_UNIT = re.compile(r"^_\d+_$")
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")

# TIMING
SCENES = ["slow", "fast", "shift_fast", "capture_fast"]
CORNERS = {"slow": ["slow"], "fast": ["fast", "shift_fast", "capture_fast"]}
TEST_SCENES = {"shift_fast", "capture_fast"}
HOLD_MARGIN = 0.1                    # ns, the flow's hold margin
CLASSES = ["input ports", "bank BIST inputs", "bank functional inputs", "test-mode paths", "register to register"]
BANK_GROUPS = {"ADDR": "address", "DIN": "data", "BM": "mask", "MEN": "control", "WEN": "control",
               "REN": "control", "DLY": "control", "EN": "control"}

STEPS = {"4_1_cts": "clock tree stage", "5_1_grt": "global route", "5_3_eco": "routed repair"}
PART_ORDER = ["clock tree", "clock gates", "hold cells", "other repair cells", "port buffers", "scan stitching",
              "logic without a unit name", "decap", "spares", "antenna diodes", "fill"]


class Fault(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{what} not found: {path}")
    return path.read_text(errors="replace")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Fault(f"{path} has no {name} section")
    return match[1]


def clean(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
    if MACRO_MASTER not in sizes:
        raise Fault(f"no LEF gives the size of {MACRO_MASTER}")
    return sizes, directions


# DEF
class Design:
    def __init__(self, path, directions):
        text = read_text(path, "DEF")
        components = section(text, "COMPONENTS", path)
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
        self.master = {}
        self.raw = {}
        for entry in components.split(";"):
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                self.master[clean(words[1])] = words[2]
                self.raw[clean(words[1])] = words[1]
        if len(self.master) != count:
            raise Fault(f"{path} declares {count} components and lists {len(self.master)}")

        self.input_ports = set()
        for entry in section(text, "PINS", path).split(";"):
            match = re.search(r"^\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", entry, re.S)
            if match and match[3] == "INPUT":
                self.input_ports.add(match[1])

        pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        self.driver = {}
        self.port_net = {}
        self.loads = defaultdict(list)
        self.output = {}
        self.inputs = defaultdict(dict)
        self.clock_nets = set()
        unknown = set()
        for entry in section(text, "NETS", path).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            head = entry.split("\n+ ")[0].split(" + ")[0]
            net = head.split()[1]
            if re.search(r"\+ USE CLOCK\b", entry):
                self.clock_nets.add(net)
            for inst, pin in pair.findall(head):
                if inst == "PIN":
                    self.port_net[pin] = net
                    if pin in self.input_ports:
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                inst = clean(inst)
                direction = directions.get(self.master.get(inst), {}).get(pin)
                if direction is None:
                    unknown.add(f"{inst}/{pin}")
                elif direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output[inst] = net
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net
        if unknown:
            raise Fault(f"the LEF gives no direction for {len(unknown)} net pins, {sorted(unknown)[0]} first")

    def pin_name(self, inst, pin):
        return pin if inst == "PIN" else f"{self.raw[inst]}/{pin}"


def read_hold_lists(paths):
    steps = []
    for path in paths:
        names = [line.strip() for line in read_text(path, "hold list").splitlines() if line.strip()]
        steps.append((Path(path).name.removesuffix(".hold_cells"), names))
    seen = Counter(name for _, names in steps for name in names)
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        raise Fault(f"more than one list names {len(twice)} hold cells, {twice[0]} first")
    return steps


def read_instances(path):
    lines = read_text(path, "instance power table").splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Fault(f"{path} does not begin with the columns {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path} line {number} has {len(fields)} fields, not 6")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Fault(f"{path} line {number} holds a value that is no number")
        if fields[0] in rows:
            raise Fault(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = (fields[1], *values)
    return rows


def check_instances(design, rows, faults):
    missing = [name for name in design.master if name not in rows]
    extra = [name for name in rows if name not in design.master]
    other = [name for name, row in rows.items() if name in design.master and row[0] != design.master[name]]
    if missing:
        faults.append(f"the power table misses {len(missing)} of the DEF's components, {missing[0]} first")
    if extra:
        faults.append(f"the DEF lacks {len(extra)} of the power table's instances, {extra[0]} first")
    if other:
        faults.append(f"the power table and the DEF differ in the cell of {len(other)} instances, {other[0]} first")


# PARTS
def part_of(name, master, hold, design):
    if master == MACRO_MASTER:
        return "banks"
    if name in hold:
        return "hold cells"
    if master in CLOCK_GATES:
        return "clock gates"
    if DECAP.match(master):
        return "decap"
    if FILL.match(master):
        return "fill"
    if DIODE.match(master):
        return "antenna diodes"
    if SPARE.match(name):
        return "spares"
    if CLOCK_NAME.match(name) or (BUFFERS.match(master) and design.output.get(name) in design.clock_nets):
        return "clock tree"
    if REPAIR_NAME.match(name):
        return "other repair cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if SCAN_NAME.match(name):
        return "scan stitching"
    unit = UNIT_NAME.match(name)
    if unit:
        return unit[1]
    if UNIT_CELL.match(name):
        return name
    if NO_UNIT.match(name):
        return "logic without a unit name"
    return None


class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.masters = Counter()

    def add(self, master, area, power):
        self.count += 1
        self.area += area
        self.power = [total + value for total, value in zip(self.power, power)]
        self.masters[master] += 1

    def masters_text(self):
        return ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in self.masters.most_common())


def tally(names, design, sizes, rows):
    result = Tally()
    for name in names:
        master = design.master[name]
        result.add(master, sizes[master], rows[name][1:] if name in rows else (0.0, 0.0, 0.0, 0.0))
    return result


def milliwatts(value):
    return 1e3 * value


# TEXT TABLES
def table(header, lines, title):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    out = [title, "-" * len(title), ""]
    for row in [header] + lines:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 or not re.match(r"^[-+\d.,%]+$", text)
                         else text.rjust(widths[column]))
        out.append("  ".join(cells).rstrip())
    out.append("")
    return out


def write_tsv(path, header, lines):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in lines:
            out.write("\t".join(str(value) for value in row) + "\n")


def load_common(args):
    sizes, directions = read_lef(args.lef)
    design = Design(args.def_file, directions)
    missing = sorted({master for master in design.master.values() if master not in sizes})
    if missing:
        raise Fault(f"no LEF size for {', '.join(missing)}")
    steps = read_hold_lists(args.hold_cells)
    return sizes, design, steps


# POWER
def command_power(args):
    sizes, design, steps = load_common(args)
    faults = []
    try:
        figures = json.loads(read_text(args.report, "sign-off report"))["figures"]
    except (json.JSONDecodeError, KeyError):
        raise Fault(f"{args.report} holds no figures")
    absent = [name for name in POWER_GROUPS if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Fault(f"{args.report} lacks the figures {', '.join(absent)}")
    rows = read_instances(args.instances)
    check_instances(design, rows, faults)

    hold = {name for _, names in steps for name in names}
    parts = defaultdict(Tally)
    unplaced = []
    for name, master in design.master.items():
        part = part_of(name, master, hold, design)
        if part is None:
            unplaced.append(name)
            continue
        parts[part].add(master, sizes[master], rows[name][1:] if name in rows else (0.0, 0.0, 0.0, 0.0))
    if unplaced:
        raise Fault(f"no part takes {len(unplaced)} of the instances, {unplaced[0]} first")

    total_mw = figures["power_mw"]
    lines = []
    groups = [[name, f"{figures[name]:.3f}", f"{100 * figures[name] / total_mw:.1f}%"] for name in POWER_GROUPS]
    by_kind = sum(figures[name] for name in ["internal_power_mw", "switching_power_mw", "leakage_power_mw"])
    by_group = sum(figures.get(name, 0.0) for name in ["clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw", "macro_power_mw", "pad_power_mw"])
    write_tsv(Path(args.out) / "power_groups.tsv", ["figure", "mw", "share"], groups)
    lines += table(["figure", "mW", "share"], groups, "Sign-off power groups")
    lines.append(f"internal + switching + leakage = {by_kind:.3f} mW, clock + sequential + combinational + macro + pad "
                 f"= {by_group:.3f} mW, power_mw = {total_mw:.3f} mW")
    lines.append("")

    units = sorted(part for part in parts if part.startswith("u_"))
    order = units + ["banks"] + [part for part in PART_ORDER if part in parts]
    rows_out = []
    sums = Tally()
    for part in order:
        value = parts[part]
        rows_out.append([part, value.count, f"{value.area:.0f}", *(f"{milliwatts(power):.3f}" for power in value.power),
                         f"{100 * milliwatts(value.power[3]) / total_mw:.2f}%"])
        sums.count += value.count
        sums.area += value.area
        sums.power = [total + power for total, power in zip(sums.power, value.power)]
    parts_mw = milliwatts(sums.power[3])
    rows_out.append(["total", sums.count, f"{sums.area:.0f}", *(f"{milliwatts(power):.3f}" for power in sums.power),
                     f"{100 * parts_mw / total_mw:.2f}%"])
    header = ["part", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"]
    write_tsv(Path(args.out) / "power_parts.tsv", header, rows_out)
    lines += table(["part", "cells", "area (um2)", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                    "share"], rows_out, "Power by part")
    difference = (parts_mw - total_mw) / total_mw
    lines.append(f"parts {parts_mw:.3f} mW against power_mw {total_mw:.3f} mW ({100 * difference:+.3f}%, "
                 f"limit {100 * POWER_TOLERANCE:.1f}%)")
    unlisted = tally(sorted(name for name in design.master if re.match(r"^hold\d+$", name) and name not in hold),
                     design, sizes, rows)
    lines.append(f"The other repair cells include {unlisted.count} cells named hold* that no hold list names "
                 f"({unlisted.area:.0f} um2, {milliwatts(unlisted.power[3]):.3f} mW, {unlisted.masters_text()}).")
    lines.append("")
    if abs(difference) > POWER_TOLERANCE:
        faults.append(f"the parts add up to {parts_mw:.3f} mW, {100 * difference:+.3f}% off power_mw "
                      f"{total_mw:.3f} mW")
    return lines, faults


# HOLD CELLS BY STEP
def command_steps(args):
    sizes, design, steps = load_common(args)
    faults = []
    rows = read_instances(args.instances)
    check_instances(design, rows, faults)
    run = subprocess.run([sys.executable, args.hold_check, "--def", args.def_file, "--lef", *args.lef,
                          "--hold-cells", *args.hold_cells], capture_output=True, text=True)
    match = re.search(r"^(PASS|FAIL) hold cells (\d+) of (\d+) named, (\d+) um2", run.stdout, re.M)
    if not match:
        said = (run.stdout + run.stderr).strip().splitlines()
        raise Fault(f"the hold-area check printed no count (exit {run.returncode}): {said[-1] if said else 'nothing'}")
    check_kept, check_named, check_area = int(match[2]), int(match[3]), int(match[4])

    lines_out = []
    total = Tally()
    absent = []
    for step, names in steps:
        absent += [name for name in names if name not in design.master]
        value = tally([name for name in names if name in design.master], design, sizes, rows)
        value.count = len(names)
        lines_out.append([f"{STEPS.get(step, step)} ({step})", value.count, f"{value.area:.0f}", f"{milliwatts(value.power[3]):.3f}",
                          value.masters_text()])
        total.count += value.count
        total.area += value.area
        total.power[3] += value.power[3]
        total.masters.update(value.masters)
    lines_out.append(["total", total.count, f"{total.area:.0f}", f"{milliwatts(total.power[3]):.3f}",
                      total.masters_text()])
    pads = tally(sorted(name for name in design.master if TEST_CLOCK_PAD.match(name)), design, sizes, rows)
    lines_out.append(["test clock padding (outside the total)", pads.count, f"{pads.area:.0f}",
                      f"{milliwatts(pads.power[3]):.3f}", pads.masters_text()])
    write_tsv(Path(args.out) / "hold_steps.tsv", ["step", "cells", "area_um2", "power_mw", "masters"], lines_out)
    lines = table(["step", "cells", "area (um2)", "power with nets (mW)", "masters"], lines_out, "Hold cells by step")
    lines.append(run.stdout.strip().splitlines()[0])
    lines.append("")

    if absent:
        faults.append(f"the DEF lacks {len(absent)} of the listed hold cells, {absent[0]} first")
    if total.count != check_kept or total.count != check_named:
        faults.append(f"the steps add up to {total.count} hold cells, the hold-area check counts {check_kept} "
                      f"of {check_named} named")
    if abs(total.area - check_area) > 1:
        faults.append(f"the steps add up to {total.area:.0f} um2, the hold-area check to {check_area} um2")
    return lines, faults


# HOLD CHAINS
# Repair passes buffers and inverters along with the hold cells, so a chain
# is followed through both to the pin that a timing path ends on.
def chain_ends(design, start, hold):
    ends = set()
    seen = {start}
    stack = [start]
    while stack:
        net = design.output.get(stack.pop())
        if net is None:
            continue
        for inst, pin in design.loads.get(net, []):
            if inst != "PIN" and (inst in hold or BUFFERS.match(design.master[inst])):
                if inst not in seen:
                    seen.add(inst)
                    stack.append(inst)
            else:
                ends.add((inst, pin))
    return ends


def source_port(design, hold, inst, pin):
    net = design.port_net[pin] if inst == "PIN" else design.inputs[inst][pin]
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        upstream = driver[0]
        if not (upstream in hold or BUFFERS.match(design.master[upstream])):
            return None
        net = design.inputs[upstream].get("A")
    return None


def hold_chains(design, steps):
    hold = {name for _, names in steps for name in names if name in design.master}
    ends = {name: chain_ends(design, name, hold) for name in sorted(hold)}
    return hold, ends


def command_endpoints(args):
    sizes, design, steps = load_common(args)
    hold, ends = hold_chains(design, steps)
    pins = sorted({end for found in ends.values() for end in found})
    with open(args.output, "w") as out:
        for inst, pin in pins:
            master = design.master.get(inst, "")
            if inst == "PIN":
                kind = "port"
            elif master == MACRO_MASTER or SEQUENTIAL.match(master):
                kind = "to"
            else:
                kind = "through"
            out.write(f"{design.pin_name(inst, pin)}\t{kind}\n")
    return [f"{len(pins)} chain ends of {len(hold)} hold cells"], []


def read_timing(path):
    timing = defaultdict(dict)
    lines = read_text(path, "hold timing").splitlines()
    header = ["pin", "kind", "scene", "slack", "hold_delay", "hold_cells", "startpoint", "endpoint"]
    if not lines or lines[0].split("\t") != header:
        raise Fault(f"{path} does not begin with the columns {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[2] not in SCENES:
            raise Fault(f"{path} line {number} cannot be read")
        if fields[3] == "none":
            timing[fields[0]][fields[2]] = None
            continue
        try:
            timing[fields[0]][fields[2]] = (float(fields[3]), float(fields[4]), int(fields[5]), fields[6], fields[7])
        except ValueError:
            raise Fault(f"{path} line {number} holds a value that is no number")
    return timing


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def bank_group(pin):
    match = re.match(r"^([AB])_(BIST_)?([A-Z]+)", pin)
    if not match or match[3] not in BANK_GROUPS:
        raise Fault(f"bank pin {pin} falls in no pin group")
    return f"{match[1]} {BANK_GROUPS[match[3]]}"


# HOLD CELLS BY ENDPOINT CLASS
def command_classes(args):
    sizes, design, steps = load_common(args)
    faults = []
    rows = read_instances(args.instances)
    hold, ends = hold_chains(design, steps)
    timing = read_timing(args.timing)

    check_instances(design, rows, faults)
    endpoint_class = {}
    endpoint_group = {}
    records = []
    strays = []
    for inst, pin in sorted({end for found in ends.values() for end in found}):
        name = clean(design.pin_name(inst, pin))
        scenes = timing.get(design.pin_name(inst, pin))
        if scenes is None or set(scenes) != set(SCENES):
            raise Fault(f"the hold timing lacks scenes of {name}")
        timed = {scene: value for scene, value in scenes.items() if value is not None}
        if inst == "PIN" or design.master[inst] == MACRO_MASTER or SEQUENTIAL.match(design.master[inst]):
            strays += [f"{name} in {scene}" for scene, (_, _, count, _, end) in timed.items()
                       if end != name or count == 0]
        master = design.master.get(inst, "")
        worst_scene = min(timed, key=lambda scene: (timed[scene][0], SCENES.index(scene))) if timed else None
        functional = min((timed[scene][0] for scene in ("slow", "fast") if scene in timed), default=math.inf)
        source = source_port(design, hold, inst, pin)
        if source is not None:
            kind = CLASSES[0]
        elif master == MACRO_MASTER and "BIST" in pin:
            kind = CLASSES[1]
        elif master == MACRO_MASTER:
            kind = CLASSES[2]
        elif pin == "SCD" or (worst_scene in TEST_SCENES and timed[worst_scene][0] < functional):
            kind = CLASSES[3]
        else:
            kind = CLASSES[4]
        endpoint_class[(inst, pin)] = kind
        if master == MACRO_MASTER:
            endpoint_group[(inst, pin)] = bank_group(pin)

        record = {"pin": name, "class": kind, "source": source or "", "worst_scene": worst_scene or "none"}
        for corner, members in CORNERS.items():
            found = [(timed[scene], scene) for scene in members if scene in timed]
            if not found:
                record[corner] = None
                continue
            (slack, delay, count, start, end), scene = min(found, key=lambda item: item[0][0])
            bare = slack - delay
            record[corner] = {"scene": scene, "slack": slack, "delay": delay, "cells": count, "bare": bare,
                              "need": max(0.0, -bare), "need_margin": max(0.0, HOLD_MARGIN - bare),
                              "start": start, "end": end}
        records.append(record)
        record["key"] = (inst, pin)

    if strays:
        faults.append(f"{len(strays)} of the worst hold paths end elsewhere or pass no hold cell, {strays[0]} first")

    # first class of each chain
    cell_class = {}
    several = Counter()
    unended = [name for name in sorted(hold) if not ends[name]]
    if unended:
        raise Fault(f"no pin ends the chain of {len(unended)} hold cells, {unended[0]} first")
    for name in sorted(hold):
        kinds = {endpoint_class[end] for end in ends[name]}
        cell_class[name] = min(kinds, key=CLASSES.index)
        if len(kinds) > 1:
            several[cell_class[name]] += 1

    lines_out = []
    for kind in CLASSES:
        endpoints = [record for record in records if record["class"] == kind]
        cells = [name for name in sorted(hold) if cell_class[name] == kind]
        value = tally(cells, design, sizes, rows)
        lines_out.append([kind, len(endpoints), value.count, several[kind], f"{value.area:.0f}",
                          f"{milliwatts(value.power[3]):.3f}", value.masters_text()])
    value = tally(sorted(hold), design, sizes, rows)
    lines_out.append(["total", len(records), value.count, sum(several.values()), f"{value.area:.0f}",
                      f"{milliwatts(value.power[3]):.3f}", value.masters_text()])
    write_tsv(Path(args.out) / "hold_classes.tsv",
              ["class", "endpoints", "hold_cells", "several_classes", "area_um2", "power_mw", "masters"], lines_out)
    lines = table(["class", "endpoints", "hold cells", "of them on several classes", "area (um2)",
                   "power with nets (mW)", "masters"], lines_out, "Hold cells by endpoint class")
    kinds = Counter(record["pin"].rsplit("/", 1)[-1] if "/" in record["pin"] else "output port"
                    for record in records if record["class"] == CLASSES[4])
    through = sum(1 for record in records if record["key"][0] != "PIN"
                  and design.master[record["key"][0]] != MACRO_MASTER
                  and not SEQUENTIAL.match(design.master[record["key"][0]]))
    lines.append(f"{sum(several.values())} hold cells lead to ends of several classes and take the first. "
                 f"The {CLASSES[4]} ends by pin: {', '.join(f'{pin} {count}' for pin, count in kinds.most_common())}. "
                 f"{through} ends are inputs of gates, timed on the worst path through them.")
    lines.append("")

    # need per class and corner
    def need_rows(groups):
        result = []
        for label, members in groups:
            for corner in CORNERS:
                timed = [record[corner] for record in members if record[corner] is not None]
                untimed = len(members) - len(timed)
                if not timed:
                    result.append([*label, corner, len(members), untimed, 0, "-", "-", "-", "-", "-", "-"])
                    continue
                needs = [item["need"] for item in timed]
                margins = [item["need_margin"] for item in timed]
                result.append([*label, corner, len(members), untimed, sum(1 for need in needs if need > 0),
                               f"{max(needs):.3f}", f"{percentile(needs, 0.5):.3f}", f"{percentile(needs, 0.9):.3f}",
                               f"{max(margins):.3f}", f"{percentile(margins, 0.5):.3f}",
                               f"{percentile(margins, 0.9):.3f}"])
        return result

    need_header = ["corner", "endpoints", "no_path", "needing", "worst_ns", "median_ns", "p90_ns",
                   "worst_to_0.1_ns", "median_to_0.1_ns", "p90_to_0.1_ns"]
    need_titles = ["corner", "endpoints", "no path", "needing", "worst", "median", "90%", "worst to +0.1",
                   "median to +0.1", "90% to +0.1"]
    by_class = need_rows([((kind,), [record for record in records if record["class"] == kind]) for kind in CLASSES])
    write_tsv(Path(args.out) / "hold_need.tsv", ["class"] + need_header, by_class)
    lines += table(["class"] + need_titles, by_class, "Hold needed without hold cells (ns)")
    lines.append("The slow corner is the scene slow, the fast corner the worst of fast, shift_fast and capture_fast. "
                 "The need is what the slack of the worst path, less the cell delay of its hold cells, lacks to 0 "
                 f"and to +{HOLD_MARGIN} ns.")
    lines.append("")

    banks = []
    for kind in CLASSES[1:3]:
        groups = defaultdict(list)
        for record in records:
            if record["class"] == kind:
                groups[endpoint_group[record["key"]]].append(record)
        names = [f"{port} {group}" for port in "AB" for group in ["address", "data", "control", "mask"]]
        banks += need_rows([((kind, group), groups[group]) for group in names])
    write_tsv(Path(args.out) / "hold_need_banks.tsv", ["class", "pins"] + need_header, banks)
    lines += table(["class", "pins"] + need_titles, banks, "Hold needed at the bank pins (ns)")

    detail = []
    for record in records:
        row = [record["pin"], record["class"], record["source"], record["worst_scene"]]
        for corner in CORNERS:
            item = record[corner]
            row += ([item["scene"], f"{item['slack']:.4f}", f"{item['delay']:.4f}", item["cells"],
                     f"{item['bare']:.4f}", f"{item['need']:.4f}", item["start"]] if item else ["none"] + ["-"] * 6)
        detail.append(row)
    columns = []
    for corner in CORNERS:
        columns += [f"{corner}_{field}" for field in
                    ["scene", "slack", "hold_delay", "hold_cells", "bare_slack", "need", "startpoint"]]
    write_tsv(Path(args.out) / "hold_endpoints.tsv", ["pin", "class", "source_port", "worst_scene"] + columns, detail)
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["power", "steps", "endpoints", "classes"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-cells", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--instances")
    parser.add_argument("--hold-check", default="checks/hold_area.py")
    parser.add_argument("--timing")
    parser.add_argument("--out", help="folder of the tables")
    parser.add_argument("--text", help="plain-text section")
    parser.add_argument("-o", "--output", help="chain ends for the timer")
    args = parser.parse_args()

    needed = {"power": ["report", "instances", "out", "text"], "steps": ["instances", "out", "text"],
              "endpoints": ["output"], "classes": ["instances", "timing", "out", "text"]}[args.command]
    absent = [name for name in needed if getattr(args, name) is None]
    if absent:
        parser.error(f"{args.command} needs --{' --'.join(absent)}")
    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)

    command = {"power": command_power, "steps": command_steps, "endpoints": command_endpoints,
               "classes": command_classes}[args.command]
    try:
        lines, faults = command(args)
    except Fault as fault:
        print(f"FAIL {args.command}: {fault}")
        sys.exit(1)
    if args.text:
        Path(args.text).write_text("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {args.command}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.command}")


if __name__ == "__main__":
    main()
