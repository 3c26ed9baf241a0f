#!/usr/bin/env python3
"""Compares the power reports of two or more runs and names the worst."""

import argparse
import re
import sys

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)")
COUNT = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)$")
MIN_ANNOTATED = 0.95


def read_report(path):
    groups = {}
    counts = {}
    for line in open(path, errors="replace"):
        line = line.strip()
        match = GROUP.match(line)
        if match and match[1] not in groups:
            groups[match[1]] = [float(value) * 1e3 for value in match.groups()[1:]]
        match = COUNT.match(line)
        if match:
            counts[match[1]] = int(match[2])
    if "Total" not in groups or "unannotated" not in counts:
        raise ValueError(f"{path} holds no power total or annotation count")
    annotated = counts.get("saif", 0) + counts.get("vcd", 0)
    share = annotated / max(1, annotated + counts["unannotated"])
    return groups, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "WINDOW"),
                        help="run name, report_power output, window file (from, to in ns)")
    args = parser.parse_args()

    rows = []
    faults = []
    for name, report, window in args.run:
        try:
            groups, share = read_report(report)
            start, end = map(float, open(window).read().split()[:2])
        except (OSError, ValueError) as fault:
            faults.append(str(fault))
            continue
        if share < MIN_ANNOTATED:
            faults.append(f"{name}: only {share:.1%} of the pins have activity")
        rows.append((name, end - start, groups, share))

    print(f"{'run':<12} {'window_us':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'macros':>8} "
          f"{'total_mw':>9} {'annotated':>9}")
    for name, length, groups, share in rows:
        internal, switching, leakage, total = groups["Total"]
        macros = groups.get("Macro", [0.0] * 4)[3]
        print(f"{name:<12} {length / 1000:>9.2f} {internal:>9.1f} {switching:>9.1f} {leakage:>8.3f} {macros:>8.1f} "
              f"{total:>9.1f} {share:>9.1%}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or len(rows) < 2:
        sys.exit(1)
    worst = max(rows, key=lambda row: row[2]["Total"][3])
    others = ", ".join(f"{row[0]} {row[2]['Total'][3]:.1f} mW ({worst[2]['Total'][3] / row[2]['Total'][3]:.2f} times)"
                       for row in rows if row is not worst)
    print(f"worse run: {worst[0]}, {worst[2]['Total'][3]:.1f} mW against {others}")


if __name__ == "__main__":
    main()
