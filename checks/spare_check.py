#!/usr/bin/env python3
"""Holds the spare-cell clusters of a DEF to the flow's settings and lists them."""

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
    args = parser.parse_args()

    try:
        mix = read_settings(args.settings)
        directions = read_lef_directions(args.lef)
        sizes = read_lef_sizes(args.lef)
        netlist = Netlist(args.def_file, directions)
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
    # Every input of a spare gate or flop hangs on a spare tie, and no output
    # drives a net.
    rows = []
    for cluster, names in sorted(clusters.items()):
        counts = defaultdict(int)
        for name in names:
            master = netlist.master[name]
            if TIE.match(master):
                continue
            counts[master] += 1
            for pin, direction in directions[master].items():
                net = netlist.net_of.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    faults.append(f"{name} drives {net}")
                if direction == "INPUT":
                    driver = netlist.driver.get(net, ("", ""))[0]
                    if not (SPARE.match(driver) and TIE.match(netlist.master.get(driver, ""))):
                        faults.append(f"{name}/{pin} is on {net}, not on a spare tie")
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

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} faults more")
    spare_count = sum(len(names) for names in clusters.values())
    print(f"{'FAIL' if faults else 'PASS'} spare cells: {len(clusters)} clusters, {spare_count} cells with their ties, "
          f"farthest register {far_name} {farthest:.0f} um from a cluster centre")
    print(f"FIGURE spare_reach_um {farthest:.0f}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
