#!/usr/bin/env python3
"""Holds the placed DEF and the flow's settings to the floorplan targets of icefish_gce."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
MACRO_MASTER = "RM_IHPSG13_2P_512x16_c2_bm_bist"
ROW_ORIENTATIONS = {0: "N", 1: "FS", 2: "N", 3: "FS"}
PIN_SIDES = [
    (["fill_*", "req_*"], "north"),
    (["grid_*", "apb_*"], "west"),
    (["out_*"], "east"),
    (["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*"], "south"),
]
CORNER_PINS = ["clk_core", "rst_core_n"]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_LAYERS = "Metal1-Metal5"
SUPPLY_TOP = "TopMetal1"
TAP_SITES = [(0.5, 0.5), (0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75)]
SUPPLY_NETS = ("VDD", "VSS")
SCAN_FLOP = "sg13g2_sdfrbp_1"
SPARE = re.compile(r"^spare_")

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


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
                name = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return [entry.strip() for entry in match[1].split(";") if entry.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF has no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale if int(count_x) > 1 else 0.0
        boxes.append((x, y, x + width, y))
    row_height = min(b[1] - a[1] for a, b in zip(sorted(boxes, key=lambda box: box[1]),
                                                  sorted(boxes, key=lambda box: box[1])[1:]) if b[1] > a[1])
    design["core"] = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height]

    design["components"] = []
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        design["components"].append({
            "name": match[1].replace("\\", ""), "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        })

    design["pins"] = []
    for entry in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", entry)[1].replace("\\", "")
        special = "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            center = ((int(layer[2]) + int(layer[4])) / 2, (int(layer[3]) + int(layer[5])) / 2) if layer else (0, 0)
            design["pins"].append({
                "name": name, "special": special, "layer": layer[1] if layer else None,
                "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
                "center": ((int(place[2]) + center[0]) / scale, (int(place[3]) + center[1]) / scale) if place else None,
            })

    blockages = re.search(r"^BLOCKAGES\b[^\n]*\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    if blockages:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages[1]):
            design["blockages"].append([int(value) / scale for value in match.groups()])

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", "\n".join(section(text, "SPECIALNETS"))))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", "\n".join(
        entry for entry in section(text, "NETS"))))

    design["nets"] = {}
    for entry in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", entry)[1].replace("\\", "")
        connections = entry.split("+", 1)[0]
        design["nets"][name] = [(inst.replace("\\", ""), pin)
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return design


def trace_scan(design):
    """Scan flops and the reach of scan_en in the netlist of the DEF."""
    masters = {item["name"]: item["master"] for item in design["components"]}
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    # Spare flops stay off the chains and are counted apart.
    flops = [name for name, master in masters.items() if re.match(r"sg13g2_s?df", master) and not SPARE.match(name)]
    spares = [name for name, master in masters.items() if re.match(r"sg13g2_s?df", master) and SPARE.match(name)]
    plain = [name for name in flops if masters[name] != SCAN_FLOP]

    # Enable pins reached from the scan_en port through buffers and pairs of inverters
    reached, nets, visited = set(), [(net_of.get(("PIN", "scan_en")), False)], set()
    while nets:
        net, inverted = nets.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in design["nets"].get(net, []):
            master = masters.get(inst, "")
            if master.startswith("sg13g2_buf_") and pin == "A":
                nets.append((net_of.get((inst, "X")), inverted))
            elif master.startswith("sg13g2_inv_") and pin == "A":
                nets.append((net_of.get((inst, "Y")), not inverted))
            elif not inverted:
                reached.add((inst, pin))
    enables = [(name, "SCE") for name, master in masters.items()
               if master == SCAN_FLOP or re.match(r"sg13g2_s?lgcp", master)]
    unreached = [name for name, pin in enables if (name, pin) not in reached]

    return {"flops": len(flops), "spares": len(spares), "plain": plain, "unreached": unreached,
            "enables": len(enables)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--routing-script", required=True, help="the stage that sets the routing layers")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    results = []

    def judge(item, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    try:
        settings = read_settings(args.settings)
        plan = json.loads(Path(args.plan).read_text())
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        routing_script = Path(args.routing_script).read_text()
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 1

    # OUTLINE
    x0, y0, x1, y1 = design["core"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    judge("core aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{width:.2f} x {height:.2f} um is {aspect:.4f}:1 against {ASPECT}:1")
    start = plan["start_area_um2"] / (width * height)
    judge("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{plan['start_area_um2']:.0f} um2 of cells, scan flops and macros fill {100 * start:.2f}% against "
          f"{100 * UTILIZATION:.0f}%")
    placed_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                      for item in design["components"] if item["master"] in sizes)
    print(f"INFO placed utilization: {100 * placed_area / (width * height):.2f}% with placement's buffers and ties")

    # MACROS
    macros = [item for item in design["components"] if item["master"] == MACRO_MASTER]
    judge("macro count", len(macros) == 16, f"{len(macros)} instances of {MACRO_MASTER}")
    macro_w, macro_h = sizes[MACRO_MASTER]
    side, edge = float(settings["macro_halo_side"]), float(settings["macro_halo_edge"])
    unkept, misturned, slots = [], [], {}
    for macro in macros:
        box = (macro["x"], macro["y"], macro["x"] + macro_w, macro["y"] + macro_h)
        halo = macro["halo"] and macro["halo"][0] >= side and macro["halo"][2] >= side \
            and macro["halo"][1] >= edge and macro["halo"][3] >= edge
        blocked = any(b[0] <= box[0] - side + 1e-3 and b[1] <= box[1] - edge + 1e-3 and
                      b[2] >= box[2] + side - 1e-3 and b[3] >= box[3] + edge - 1e-3 for b in design["blockages"])
        if not (halo and blocked):
            unkept.append(macro["name"])
        found = re.search(r"u_row(\d)\W+u_bank(\d)\W+u_macro$", macro["name"])
        if not found:
            misturned.append(f"{macro['name']} (no row in its name)")
            continue
        row, bank = int(found[1]), int(found[2])
        slots[row, bank] = macro
        if macro["orient"] != ROW_ORIENTATIONS[row] or macro["status"] != "FIXED":
            misturned.append(f"{macro['name']} {macro['status']} {macro['orient']}")
    judge("macro halos and keep-outs", not unkept and bool(macros),
          f"{len(macros) - len(unkept)} of {len(macros)} have a halo and a placement blockage of "
          f"{side:g} um at the sides and {edge:g} um at the edges" + (f"; not {', '.join(unkept[:4])}" if unkept else ""))
    judge("macro orientation", not misturned and bool(macros),
          "rows 0 and 2 N with pins down, rows 1 and 3 FS with pins up" +
          (f"; wrong: {', '.join(misturned[:4])}" if misturned else ""))
    rows_y = {row: sorted({slots[row, bank]["y"] for bank in range(4) if (row, bank) in slots}) for row in range(4)}
    stacked = all(len(rows_y[row]) == 1 for row in range(4)) and \
        rows_y[0][0] > rows_y[1][0] > rows_y[2][0] > rows_y[3][0]
    gaps = [slots[row, bank + 1]["x"] - slots[row, bank]["x"] - macro_w
            for row in range(4) for bank in range(3) if (row, bank) in slots and (row, bank + 1) in slots]
    judge("bank array", stacked and len(gaps) == 12 and all(30.0 <= gap <= 50.0 for gap in gaps),
          "rows 0 to 3 from north to south, banks 0 to 3 from west to east, "
          f"{min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um apart")

    # PINS
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    reach = float(settings["pin_corner_reach"])

    def side_of(pin):
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        return min(distances, key=distances.get)

    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    wrong, unplaced, layers = [], [], []
    for pin in signal_pins:
        if pin["x"] is None:
            unplaced.append(pin["name"])
            continue
        if pin["layer"] not in PIN_LAYERS:
            layers.append(f"{pin['name']} on {pin['layer']}")
        base = pin["name"].split("[")[0]
        if base in CORNER_PINS:
            if pin["x"] - die_x0 > reach or pin["y"] - die_y0 > reach:
                wrong.append(f"{pin['name']} at ({pin['x']:.1f}, {pin['y']:.1f})")
            continue
        expected = [edge_name for patterns, edge_name in PIN_SIDES
                    if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)]
        if not expected:
            wrong.append(f"{pin['name']} belongs to no interface")
        elif side_of(pin) != expected[0]:
            wrong.append(f"{pin['name']} on the {side_of(pin)} edge, not the {expected[0]}")
    judge("pin side", not wrong and not unplaced and bool(signal_pins),
          f"{len(signal_pins)} signal pins, fill and request north, grid and APB west, output east, TAP and scan "
          f"south, clk_core and rst_core_n within {reach:g} um of the southwest corner"
          + (f"; {', '.join((unplaced + wrong)[:4])}" if wrong or unplaced else ""))
    judge("pin layers", not layers, "signal pins on Metal2 to Metal5" + (f"; {', '.join(layers[:4])}" if layers else ""))

    # RELEASED PINS
    if settings.get("pin_list"):
        listed = {}
        for line in (Path(args.settings).parent / settings["pin_list"]).read_text().splitlines():
            if line and not line.startswith("#") and not line.startswith("port,"):
                port, layer, x, y = line.split(",")[:4]
                listed[port] = (layer, float(x), float(y))
        moved = []
        for pin in signal_pins:
            want = listed.pop(pin["name"], None)
            if want is None:
                moved.append(f"{pin['name']} is not listed")
            elif pin["center"] is None or pin["layer"] != want[0] or \
                    abs(pin["center"][0] - want[1]) > 0.0005 or abs(pin["center"][1] - want[2]) > 0.0005:
                where = f"({pin['center'][0]:.3f}, {pin['center'][1]:.3f})" if pin["center"] else "unplaced"
                moved.append(f"{pin['name']} on {pin['layer']} at {where}, listed on {want[0]} at ({want[1]:.3f}, {want[2]:.3f})")
        moved += [f"{port} is listed but not in the DEF" for port in listed]
        judge("pin list", not moved, f"{len(signal_pins)} signal pins against {settings['pin_list']}"
              + (f"; {len(moved)} differ, {', '.join(moved[:3])}" if moved else ", every one where it is listed"))

    # ROUTING LAYERS
    uses = re.search(r"set_routing_layers\s+-signal\s+\$signal_layers", routing_script)
    above = sorted(layer for layer in design["signal_layers"]
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    judge("signal routing layers", settings.get("signal_layers") == SIGNAL_LAYERS and bool(uses) and not above,
          f"settings give {settings.get('signal_layers')}, "
          f"{'set by' if uses else 'not set by'} {args.routing_script}"
          + (f"; signal wires on {', '.join(above)}" if above else ""))
    top = max((layer for layer in design["supply_layers"] if layer in LAYER_ORDER),
              key=LAYER_ORDER.index, default=None)
    judge("supply top layer", top == SUPPLY_TOP and settings.get("supply_top_layer") == SUPPLY_TOP,
          f"the grid reaches {top}, settings give {settings.get('supply_top_layer')}")

    # SCAN
    scan = trace_scan(design)
    judge("scan flops", scan["flops"] > 0 and not scan["plain"],
          f"{scan['flops'] - len(scan['plain'])} of {scan['flops']} flip-flops are {SCAN_FLOP}, "
          f"{scan['spares']} spare flops apart"
          + (f"; not {', '.join(scan['plain'][:4])}" if scan["plain"] else ""))
    judge("scan enable", not scan["unreached"],
          f"scan_en reaches {scan['enables'] - len(scan['unreached'])} of {scan['enables']} test enables "
          "of scan flops and clock gates through buffers and inverter pairs"
          + (f"; not {', '.join(scan['unreached'][:4])}" if scan["unreached"] else ""))

    # SUPPLY TAPS
    pitch = float(settings["strap_tm1_pitch"])
    sites = [(x0 + fx * width, y0 + fy * height) for fx, fy in TAP_SITES]
    for net in SUPPLY_NETS:
        pins = [pin for pin in design["pins"] if pin["name"] == net]
        on_top = [pin for pin in pins if pin["layer"] == SUPPLY_TOP]
        matched = [site for site in sites
                   if any(abs(pin["x"] - site[0]) <= pitch and abs(pin["y"] - site[1]) <= pitch for pin in on_top)]
        judge(f"supply taps {net}", len(pins) == len(on_top) == 5 and len(matched) == 5,
              f"{len(on_top)} {SUPPLY_TOP} pins of {len(pins)}, {len(matched)} of the 5 tap sites served within "
              f"{pitch:g} um")

    failed = results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} floorplan: {len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash on a malformed input is a failure, never a pass
        print(f"FAIL input: {type(error).__name__}: {error}")
        sys.exit(2)
