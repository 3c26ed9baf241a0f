import argparse
import csv
import json
import re
import sys

UPPER_LAYERS = re.compile(r"^(Via[3-9]|Metal[4-9]|TopVia\d|TopMetal\d)$")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))


def net_entries(lines):
    """Line spans of the regular nets, by name, and the span of the section."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    name = None
    for i in range(start + 1, end):
        stripped = lines[i].strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            first = i
        if name and stripped.endswith(";"):
            entries[name] = (first, i + 1)
            name = None
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--nets", required=True, help="the routing report, one row per routed net")
    parser.add_argument("--hold-upper-layers", action="store_true",
                        help="refuse a released net that was wired above Metal3")
    parser.add_argument("--layers", nargs="+", required=True, help="the layers and vias that the new wires may use")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    start_lines = open(args.start).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    start, end, start_entries = net_entries(start_lines)
    _, _, routed_entries = net_entries(routed_lines)
    allowed = set(args.layers)

    # ROUTED NETS
    replacements = {}
    faults = 0
    routed = []
    for row in csv.DictReader(open(args.nets)):
        if row["net"] == "antenna_violations":
            continue
        routed.append(row["net"])
        upper = [layer for layer in (row["released_from"] or "").split() if UPPER_LAYERS.match(layer)]
        if upper:
            print(f"{'FAIL' if args.hold_upper_layers else 'NOTE'} splice: released net {row['net']} "
                  f"loses its wiring on {' '.join(upper)}")
            faults += args.hold_upper_layers
    missing = set(patch["touched_nets"]) - set(routed)
    if missing:
        print(f"FAIL splice: the routing report lacks {' '.join(sorted(missing))}")
        faults += 1
    for net in routed:
        name = def_name(net)
        if name not in routed_entries:
            print(f"FAIL splice: {net} is not in the routed DEF")
            faults += 1
            continue
        first, last = routed_entries[name]
        text = "\n".join(routed_lines[first:last])
        pins = len(re.findall(r"\( \S+ \S+ \)", text.split(" + ")[0]))
        if "+ ROUTED" not in text and pins > 1:
            print(f"FAIL splice: {net} has no wiring")
            faults += 1
        layers = set(re.findall(r"\b((?:Top)?Metal\d)\b", text)) | set(re.findall(r"\b(Via\d)_\w+", text))
        if layers - allowed:
            print(f"FAIL splice: {net} uses {' '.join(sorted(layers - allowed))}")
            faults += 1
        if name not in start_entries and net not in patch["new_nets"]:
            print(f"FAIL splice: {net} is neither in the start DEF nor a new net")
            faults += 1
        replacements[name] = routed_lines[first:last]
    if faults:
        return 1

    # SPLICE
    # Touched nets take their place in the start DEF, and new nets go last.
    output = start_lines[:start + 1]
    replaced = {start_entries[name][0]: name for name in replacements if name in start_entries}
    i = start + 1
    while i < end:
        if i in replaced:
            name = replaced[i]
            output += replacements.pop(name)
            i = start_entries[name][1]
            continue
        output.append(start_lines[i])
        i += 1
    for name, lines in replacements.items():
        output += lines
    output += start_lines[end:]
    count = len(start_entries) + sum(1 for net in patch["new_nets"] if def_name(net) not in start_entries)
    output[start] = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", output[start])
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(routed)} nets routed anew, {count - len(start_entries)} of them new, "
          f"{count} nets in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
