#!/usr/bin/env python3
"""Holds the area of the hold-repair cells in a DEF against a share of the cell area."""

import argparse
import re
import sys
from pathlib import Path

# TARGET
HOLD_SHARE = 0.035

# Fill, decap, tap and antenna cells are no logic and count in neither sum.
# Spare cells are counted apart.
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_")


def read_lef_areas(paths):
    areas = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1].rstrip(";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3].rstrip(";"))
    return areas, classes


def read_components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for entry in match[1].split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-cells", nargs="+", required=True, help="files that name the cells of hold repair")
    args = parser.parse_args()

    try:
        areas, classes = read_lef_areas(args.lef)
        cells = read_components(args.def_file)
        named = set()
        for path in args.hold_cells:
            named.update(line.strip() for line in Path(path).read_text().splitlines() if line.strip())
    except (OSError, ValueError) as fault:
        print(f"FAIL hold-buffer area cannot be measured: {fault}")
        sys.exit(1)

    unknown = sorted({master for master in cells.values() if master not in areas})
    if unknown:
        print(f"FAIL no LEF size for {', '.join(unknown)}")
        sys.exit(1)
    core = {name: master for name, master in cells.items() if classes.get(master) == "CORE"}
    logic = {name: master for name, master in core.items() if not NOT_LOGIC.match(master) and not SPARE.match(name)}
    spares = {name: master for name, master in core.items() if SPARE.match(name)}
    decaps = {name: master for name, master in cells.items() if master.startswith("sg13g2_decap")}
    cell_area = sum(areas[master] for master in logic.values())
    kept = [name for name in named if name in logic]
    hold_area = sum(areas[logic[name]] for name in kept)
    share = hold_area / cell_area if cell_area else 1.0
    verdict = "PASS" if share <= HOLD_SHARE and cell_area else "FAIL"
    print(f"{verdict} hold cells {len(kept)} of {len(named)} named, {hold_area:.0f} um2 of {cell_area:.0f} um2 "
          f"cell area ({share:.1%}, limit {HOLD_SHARE:.1%})")
    print(f"FIGURE hold_buffer_area_pct {100 * share:.2f}")
    print(f"FIGURE cells {len(logic)} cell_area_um2 {cell_area:.0f}")
    print(f"FIGURE spare_cells {len(spares)} spare_area_um2 {sum(areas[master] for master in spares.values()):.0f}")
    print(f"FIGURE decap_cells {len(decaps)} decap_area_um2 {sum(areas[master] for master in decaps.values()):.0f}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
