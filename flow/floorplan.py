#!/usr/bin/env python3
"""Derives the outline, macro slots, pin edges and supply tap sites of icefish_gce."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# UNITS BY REGION
REGION_UNITS = {
    "west": ["u_grid_in", "u_grid_interp", "u_residency", "u_tile_fill", "u_apb_regs", "u_mbist"],
    "east": ["u_vfilter", "u_out"],
}

# PORTS BY EDGE
PIN_GROUPS = [
    ("request", ["req_*"], "top"),
    ("fill", ["fill_*"], "top"),
    ("grid", ["grid_*"], "left"),
    ("apb", ["apb_*"], "left"),
    ("output", ["out_*"], "right"),
    ("core_clock", ["clk_core", "rst_core_n"], "bottom"),
    ("test", ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*"], "bottom"),
]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match[2].strip("{}")
            try:
                settings[match[1]] = float(value)
            except ValueError:
                settings[match[1]] = value
    return settings


def read_lef_sizes(paths):
    """SIZE of every MACRO and SITE in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def read_cell_usage(path):
    """Count and area of each cell from the synthesis cell usage report."""
    usage = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            usage[match[3]] = (int(match[1]), float(match[2]))
    return usage


def read_register_units(netlist):
    """Flip-flop count of each top-level unit, by the instance names of the flat netlist."""
    counts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+\\?(\S+)")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match:
            unit = re.split(r"[./]", match[2], maxsplit=1)[0] if re.match(r"u_\w+[./]", match[2]) else "top"
            counts[unit] = counts.get(unit, 0) + 1
    return counts


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cells", required=True, help="synthesis cell usage report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    usage = read_cell_usage(args.cells)
    site_w, row_h = sizes["CoreSite"]
    macro = settings["macro_master"]
    macro_w, macro_h = sizes[macro]

    # CELL AREA
    # The outline is sized for the netlist as placement starts, after every
    # flip-flop has become a scan flop.
    macro_count, macro_area = usage.get(macro, (0, 0.0))
    if macro_count != 16:
        sys.exit(f"floorplan: expected 16 instances of {macro}, the cell report lists {macro_count}")
    scan_area = sizes["sg13g2_sdfrbp_1"][0] * sizes["sg13g2_sdfrbp_1"][1]
    cell_area = swap_gain = 0.0
    for name, (count, area) in usage.items():
        if name == macro or not name.startswith("sg13g2_"):
            continue
        cell_area += area
        if re.match(r"sg13g2_dfrbp_\d+$", name):
            swap_gain += count * scan_area - area
    start_area = cell_area + swap_gain + macro_area

    # CORE OUTLINE
    # The outline follows from the netlist's area unless the settings fix the
    # core's size, as a later layout of the same logic does to keep the
    # released outline and pins. A fixed size must lie on the site and row
    # grid and hold the netlist at the set utilization or below.
    core_area = start_area / settings["core_utilization"]
    derived_h = snap(math.sqrt(core_area / settings["core_aspect"]), row_h)
    derived_w = snap(derived_h * settings["core_aspect"], site_w)
    if "core_size" in settings:
        try:
            core_w, core_h = (float(value) for value in str(settings["core_size"]).split())
        except ValueError:
            sys.exit(f"floorplan: core_size must be a width and a height, not '{settings['core_size']}'")
        for value, step, name in ((core_w, site_w, "width"), (core_h, row_h, "height")):
            if abs(value / step - round(value / step)) > 1e-6:
                sys.exit(f"floorplan: core {name} {value:.2f} um is not a whole number of {step:.2f} um steps")
        if core_w * core_h < core_area:
            sys.exit(f"floorplan: fixed core {core_w:.2f} x {core_h:.2f} um holds the start area above "
                     f"{100 * settings['core_utilization']:.0f}% utilization")
        print(f"floorplan: core fixed at {core_w:.2f} x {core_h:.2f} um (derived {derived_w:.2f} x {derived_h:.2f} um)")
    else:
        core_w, core_h = derived_w, derived_h
    margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
    core = (margin_x, margin_y, margin_x + core_w, margin_y + core_h)
    die = (0.0, 0.0, core_w + 2 * margin_x, core_h + 2 * margin_y)

    # MACRO ARRAY
    # Four banks to a row; rows 0 and 1 face channel N, rows 2 and 3 channel S.
    spacing = settings["macro_spacing"]
    array_w = 4 * macro_w + 3 * spacing
    free_w = core_w - array_w
    registers = read_register_units(args.netlist)
    west_regs = sum(registers.get(unit, 0) for unit in REGION_UNITS["west"])
    east_regs = sum(registers.get(unit, 0) for unit in REGION_UNITS["east"])
    west_share = west_regs / (west_regs + east_regs) if west_regs + east_regs else 0.6
    west_share = min(max(west_share, 0.3), 0.8)
    west_w = snap(free_w * west_share, site_w)
    east_w = free_w - west_w
    free_h = core_h - 4 * macro_h - settings["north_margin"] - settings["band_gap"]
    south_h = settings["south_strip_min"]
    channel_h = (free_h - south_h) / 2
    if min(west_w, east_w, channel_h) < 2 * settings["macro_halo_edge"] + 4 * row_h:
        sys.exit(f"floorplan: core {core_w:.1f} x {core_h:.1f} um leaves too little room around the macro array")

    x_array = core[0] + west_w
    y_row3 = core[1] + south_h
    row_bottoms = {
        3: y_row3,
        2: y_row3 + macro_h + channel_h,
        1: y_row3 + 2 * macro_h + channel_h + settings["band_gap"],
        0: y_row3 + 3 * macro_h + 2 * channel_h + settings["band_gap"],
    }
    orientations = {0: "R0", 1: "MX", 2: "R0", 3: "MX"}
    slots = []
    for row in range(4):
        for bank in range(4):
            x = snap(x_array + bank * (macro_w + spacing), site_w, core[0])
            y = snap(row_bottoms[row], row_h, core[1])
            slots.append({"row": row, "bank": bank, "x": round(x, 3), "y": round(y, 3), "orient": orientations[row]})
    channels = {
        "north": (row_bottoms[1] + macro_h, row_bottoms[0]),
        "south": (row_bottoms[3] + macro_h, row_bottoms[2]),
    }

    # PIN EDGES
    reach = settings["pin_corner_reach"]
    array_end = x_array + array_w
    mid_band = (row_bottoms[1] + row_bottoms[2] + macro_h) / 2
    regions = {
        "request": (core[0] + 0.2 * west_w, x_array),
        "fill": (x_array, x_array + 0.6 * array_w),
        "grid": (row_bottoms[1], die[3] - reach),
        "apb": (core[1] + south_h + reach, row_bottoms[1] - settings["band_gap"]),
        "output": (mid_band - 0.25 * core_h, mid_band + 0.25 * core_h),
        "core_clock": (margin_x / 2, reach),
        "test": (reach + 2 * margin_x, x_array + 0.4 * array_w),
    }
    pin_groups = [{"name": name, "ports": ports, "edge": edge,
                   "begin": round(regions[name][0], 2), "end": round(regions[name][1], 2)}
                  for name, ports, edge in PIN_GROUPS]

    # SUPPLY TAP SITES
    taps = [(core[0] + fx * core_w, core[1] + fy * core_h)
            for fx, fy in ((0.5, 0.5), (0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75))]

    # TEST CLOCK MUXES
    clock_mux_site = (snap(core[0] + 2 * row_h, site_w, core[0]), core[1])

    plan = {
        "start_area_um2": round(start_area, 1),
        "cell_area_um2": round(cell_area, 1),
        "scan_swap_area_um2": round(swap_gain, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_utilization": settings["core_utilization"],
        "core_aspect": settings["core_aspect"],
        "die": [round(value, 3) for value in die],
        "core": [round(value, 3) for value in core],
        "strips": {"west_um": round(west_w, 2), "east_um": round(east_w, 2), "south_um": round(south_h, 2),
                   "channel_um": round(channel_h, 2), "west_share": round(west_share, 3)},
        "channels": {name: [round(low, 2), round(high, 2)] for name, (low, high) in channels.items()},
        "registers_by_unit": registers,
        "macros": slots,
        "pins": pin_groups,
        "supply_taps": [[round(x, 2), round(y, 2)] for x, y in taps],
        "clock_mux_site": [round(value, 3) for value in clock_mux_site],
    }
    Path(args.json).write_text(json.dumps(plan, indent=2) + "\n")

    lines = [
        f"set die_area {{{' '.join(f'{value:.3f}' for value in die)}}}",
        f"set core_area {{{' '.join(f'{value:.3f}' for value in core)}}}",
        "set macro_slots {",
        *(f"  {{{slot['row']} {slot['bank']} {slot['x']:.3f} {slot['y']:.3f} {slot['orient']}}}" for slot in slots),
        "}",
        "set pin_groups {",
        *(f"  {{{group['name']} {{{' '.join(group['ports'])}}} {group['edge']} {group['begin']:.2f} {group['end']:.2f}}}"
          for group in pin_groups),
        "}",
        f"set supply_taps {{{' '.join(f'{{{x:.2f} {y:.2f}}}' for x, y in taps)}}}",
        f"set clock_mux_site {{{clock_mux_site[0]:.3f} {clock_mux_site[1]:.3f}}}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"floorplan: start area {start_area:.0f} um2 (cells {cell_area:.0f}, scan swap {swap_gain:.0f}, "
          f"macros {macro_area:.0f}), core {core_w:.2f} x {core_h:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * start_area / (core_w * core_h):.2f}%")


if __name__ == "__main__":
    main()
