#!/usr/bin/env python3
"""Flow against sign-off: worst setup and hold slack of each mode and corner."""
import argparse
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:4] != ["mode", "corner", "check", "worst"]:
            sys.exit(f"correlation: {path} has no slack table")
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"correlation: unreadable line in {path}: {line.strip()}")
            mode, corner, check, worst, _ = fields
            slacks[(mode, corner, check)] = float(worst)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the final stage's slack table")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    with open(args.signoff) as report:
        figures = json.load(report)["figures"]

    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if (mode, corner, check) not in flow or name not in figures:
                    sys.exit(f"correlation: no {check} slack for {mode} at the {corner} corner")
                ours = flow[(mode, corner, check)]
                theirs = float(figures[name])
                rows.append((mode, corner, check, ours, theirs, (ours - theirs) * 1000))

    print(f"{'mode':8} {'corner':6} {'check':6} {'flow':>8} {'signoff':>8} {'diff_ps':>8}")
    for mode, corner, check, ours, theirs, diff in rows:
        print(f"{mode:8} {corner:6} {check:6} {ours:8.4f} {theirs:8.4f} {diff:8.1f}")
    print(f"largest difference {max(abs(row[5]) for row in rows):.1f} ps over {len(rows)} figures")


if __name__ == "__main__":
    main()
