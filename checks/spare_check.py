#!/usr/bin/env python3
"""Holds the spare-cell clusters of a DEF to the flow's settings and lists them and the spares in use."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from scan_map import Netlist, Untraceable, read_lef_directions, section  # noqa: E402

# TARGETS
CLUSTERS = 20
REACH_UM = 300.0                     # farthest register from a cluster
SPARE = re.compile(r"^spare_([a-z]\d+)_(\w+)_(\d+)$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dll)")


def read_settings(path):
    """The spare mix of the flow's settings, master to count."""
    text = Path(path).read_text()
    match = re.search(r"^set spare_mix \{(.*?)\}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} sets no spare_mix")
    words = match[1].split()
    return {master: int(count) for master, count in zip(words[::2], words[1::2])}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_port_directions(path):
    directions = {}
    for entry in section(Path(path).read_text(), "PINS").split(";"):
        match = re.search(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", entry, re.S)
        if match:
            directions[match[1]] = match[2]
    return directions


def drivers(netlist, ports, net):
    """Cell outputs and input ports on a net."""
    found = []
    for owner, pin in netlist.nets.get(net, []):
        if owner == "PIN" and ports.get(pin) == "INPUT":
            found.append((owner, pin))
        elif owner != "PIN" and netlist.directions[netlist.master[owner]].get(pin) == "OUTPUT":
            found.append((owner, pin))
    return found


def has_load(netlist, ports, net):
    return any(True for _ in netlist.loads(net)) or any(
        owner == "PIN" and ports.get(pin) == "OUTPUT" for owner, pin in netlist.nets.get(net, []))


def used_faults(netlist, ports, name, inputs, outputs, ties):
    off_ties = [pin for pin, net in inputs.items() if net not in ties]
    connected = [pin for pin, net in outputs.items() if net is not None]
    driving = [pin for pin in connected if has_load(netlist, ports, outputs[pin])]
    if not driving:
        faults = [f"{name} is used but drives nothing"]
        for pin in off_ties:
            where = "is unconnected" if inputs[pin] is None else f"is on {inputs[pin]}"
            faults.append(f"{name}/{pin} {where}, not on a spare tie")
        return faults

    faults = []
    for pin in off_ties:
        if inputs[pin] is None:
            faults.append(f"{name}/{pin} is unconnected")
        elif not drivers(netlist, ports, inputs[pin]):
            faults.append(f"{name}/{pin} is on {inputs[pin]}, which nothing drives")
    for pin in connected:
        net = outputs[pin]
        if pin not in driving:
            faults.append(f"{name}/{pin} drives {net}, which has no load")
        others = [f"{owner}/{other}" for owner, other in drivers(netlist, ports, net) if (owner, other) != (name, pin)]
        if others:
            faults.append(f"{name}/{pin} drives {net} together with {', '.join(others)}")
    return faults


def read_places(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path} gives no distance units")
    places = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            places[match[1]] = (int(match[3]) / int(units[1]), int(match[4]) / int(units[1]))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, which give the spare mix")
    parser.add_argument("--table", help="writes the clusters as CSV")
    parser.add_argument("--used-table", help="writes the pins of the used spares as CSV")
    args = parser.parse_args()

    try:
        mix = read_settings(args.settings)
        directions = read_lef_directions(args.lef)
        sizes = read_lef_sizes(args.lef)
        netlist = Netlist(args.def_file, directions)
        ports = read_port_directions(args.def_file)
        places = read_places(args.def_file)
    except (OSError, ValueError, Untraceable) as fault:
        print(f"FAIL spare cells cannot be checked: {fault}")
        sys.exit(1)

    faults = []
    clusters = defaultdict(list)
    for name, master in netlist.master.items():
        match = SPARE.match(name)
        if match:
            clusters[match[1]].append(name)
    if len(clusters) != CLUSTERS:
        faults.append(f"{len(clusters)} clusters, {CLUSTERS} planned")

    # CONTENTS AND CONNECTIONS
    # A spare counts as used once an input leaves its cluster's ties or an
    # output is connected. A used spare may keep inputs on a tie, but none
    # floats and an output has a load. One that drives nothing is held to
    # the rules of an unused spare, and its inputs off the ties are listed.
    rows = []
    used = []
    spare_count = tie_count = 0
    for cluster, names in sorted(clusters.items()):
        ties = {netlist.output_net(name) for name in names if TIE.match(netlist.master[name])} - {None}
        counts = defaultdict(int)
        for name in names:
            master = netlist.master[name]
            if TIE.match(master):
                tie_count += 1
                continue
            spare_count += 1
            counts[master] += 1
            pins = {pin: (direction, netlist.net_of.get((name, pin)))
                    for pin, direction in directions[master].items() if direction in ("INPUT", "OUTPUT")}
            inputs = {pin: net for pin, (direction, net) in pins.items() if direction == "INPUT"}
            outputs = {pin: net for pin, (direction, net) in pins.items() if direction == "OUTPUT"}
            if all(net in ties for net in inputs.values()) and not any(outputs.values()):
                continue

            used.append((cluster, name, master, pins))
            faults += used_faults(netlist, ports, name, inputs, outputs, ties)
        if dict(counts) != mix:
            faults.append(f"cluster {cluster} holds {dict(counts)}, not the planned mix")
        xs = [places[name][0] for name in names if name in places]
        ys = [places[name][1] for name in names if name in places]
        if len(xs) != len(names):
            faults.append(f"cluster {cluster} has unplaced cells")
            continue
        right = max(places[name][0] + sizes[netlist.master[name]][0] for name in names)
        top = max(places[name][1] + sizes[netlist.master[name]][1] for name in names)
        rows.append((cluster, min(xs), min(ys), right, top, len(names)))

    # REACH
    centres = {row[0]: ((row[1] + row[3]) / 2, (row[2] + row[4]) / 2) for row in rows}
    farthest, far_name = 0.0, ""
    for name, master in netlist.master.items():
        if not REGISTER.match(master) or SPARE.match(name) or name not in places:
            continue
        width, height = sizes[master]
        x, y = places[name][0] + width / 2, places[name][1] + height / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        if nearest > farthest:
            farthest, far_name = nearest, name
    if farthest > REACH_UM:
        faults.append(f"register {far_name} is {farthest:.0f} um from the nearest cluster, over {REACH_UM:.0f} um")

    if args.table:
        with open(args.table, "w") as table:
            table.write("cluster,x_min_um,y_min_um,x_max_um,y_max_um,cells\n")
            for row in rows:
                table.write("{},{:.2f},{:.2f},{:.2f},{:.2f},{}\n".format(*row))

    if args.used_table:
        with open(args.used_table, "w") as table:
            table.write("cluster,cell,master,pin,direction,net\n")
            for cluster, name, master, pins in used:
                for pin, (direction, net) in sorted(pins.items()):
                    table.write(f"{cluster},{name},{master},{pin},{direction},{net or ''}\n")

    # USED SPARES
    for cluster, name, master, pins in used:
        nets = " ".join(f"{pin}={net or '-'}" for pin, (_, net) in sorted(pins.items()))
        print(f"used {name} ({master}, cluster {cluster}): {nets}")
    print(f"spares: {len(clusters)} clusters, {spare_count} spares, {len(used)} used, "
          f"{spare_count - len(used)} unused, {tie_count} ties")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} faults more")
    print(f"{'FAIL' if faults else 'PASS'} spare cells: {len(clusters)} clusters, {spare_count + tie_count} cells "
          f"with their ties, farthest register {far_name} {farthest:.0f} um from a cluster centre")
    print(f"FIGURE spare_reach_um {farthest:.0f}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
