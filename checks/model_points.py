#!/usr/bin/env python3
import argparse
import sys

from model_check import arc_tables, table_axes

# The ends of each port's table indexes, as slews of the inputs and as loads
# of the outputs less the model pin's own capacitance.


def port_ends(path):
    tables, transitions, templates, _ = arc_tables(path)
    ends = {"slew": {}, "load": {}}
    for key, table, sources in tables + transitions:
        for variable, axis in table_axes(table, templates):
            kind, port, extra = sources[variable]
            low, high = axis[0], axis[-1]
            if kind == "load":
                low, high = low - extra, high - extra
                if low < -1e-6:
                    raise ValueError(f"{path}: {' '.join(key)} has a load index below the pin's own capacitance")
                low = max(low, 0.0)
            known = ends[kind].setdefault(port, (low, high))
            if max(abs(known[0] - low), abs(known[1] - high)) > 1e-6:
                raise ValueError(f"{path}: the {kind} ends of {port} differ between tables "
                                 f"({known[0]:g} to {known[1]:g} and {low:g} to {high:g})")
    if not ends["slew"] or not ends["load"]:
        raise ValueError(f"{path}: no slew or no load index")
    return ends


def main():
    parser = argparse.ArgumentParser(description="Slews and loads at the ends of a timing model's table indexes")
    parser.add_argument("--lib", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        ends = port_ends(args.lib)
    except (OSError, ValueError) as error:
        print(f"FAIL points: {error}")
        return 1
    with open(args.output, "w") as output:
        for kind in ("slew", "load"):
            for port, (low, high) in sorted(ends[kind].items()):
                output.write(f"{kind} {port} {low:.7f} {high:.7f}\n")
    print(f"points: {len(ends['slew'])} input slews and {len(ends['load'])} output loads from {args.lib}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
