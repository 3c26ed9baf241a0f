#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from model_check import numbers, parse_liberty  # noqa: E402

LIMIT = 0.0005  # ns, the last digit that the writer prints


def tables(path):
    """Every table of every arc, keyed by pin, related pin, type, sdf_cond, table and order."""
    library = parse_liberty(path).groups[0]
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    found = {}
    for pin in pins:
        for timing in pin.find("timing"):
            for table in timing.groups:
                # Groups that share all of these, such as the clock tree
                # paths of each edge, are told apart by their order.
                key = (pin.args[0], timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", "combinational"),
                       timing.attrs.get("sdf_cond", ""), table.kind)
                order = sum(1 for other in found if other[:5] == key)
                key = key + (str(order + 1),)
                found[key] = [value for row in numbers(table.complex.get("values", [])) for value in row]
    return found


def main():
    parser = argparse.ArgumentParser(description="Whether two modes' models have the same arcs")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "REFERENCE"))
    args = parser.parse_args()
    faults = 0
    for corner, model_path, reference_path in args.corner:
        try:
            model, reference = tables(model_path), tables(reference_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {corner} cannot compare: {error}")
            faults += 1
            continue
        largest = 0.0
        for key in sorted(set(model) | set(reference)):
            if key not in model or key not in reference:
                print(f"FAIL {corner} {' '.join(part for part in key if part)} is in only one of the models")
                faults += 1
            elif len(model[key]) != len(reference[key]):
                print(f"FAIL {corner} {' '.join(part for part in key if part)} has tables of other sizes")
                faults += 1
            else:
                difference = max((abs(a - b) for a, b in zip(model[key], reference[key])), default=0.0)
                largest = max(largest, difference)
                if difference > LIMIT:
                    print(f"FAIL {corner} {' '.join(part for part in key if part)} differs by {difference * 1000:.1f} ps")
                    faults += 1
        print(f"{corner}: {len(model)} tables of {Path(model_path).name} against {len(reference)} of "
              f"{Path(reference_path).name}, largest difference {largest * 1000:.1f} ps")
    print("FAIL" if faults else "PASS", f"models equal by every table: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
