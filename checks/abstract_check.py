#!/usr/bin/env python3
"""Holds the pin shapes of the block's abstract LEF against the final DEF's ports and supply grid."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 1  # DEF database units

# Orientations as the layout database writes them (FW is MXR90, FE is MYR90).
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def words_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise Unreadable(f"statement without ';': {' '.join(statement[:6])}")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return int(match[1]), list(statements(words_of(match[2])))


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise Unreadable(f"expected a point at {' '.join(words[index:index + 4])}")
    return words[index + 1], words[index + 2]


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF PORTS
def read_def_pins(text, path):
    count, entries = section(text, "PINS", path)
    if count != len(entries):
        raise Unreadable(f"{path} announces {count} pins and lists {len(entries)}")
    pins = {}
    for words in entries:
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"DEF pin entry {' '.join(words[:4])}")
        name = words[1]
        net, ports, index = name, [], 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"DEF pin {name} at '{words[index]}'")
            key = words[index + 1]
            if key == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif key == "LAYER":
                layer, index = words[index + 2], index + 3
                while words[index] != "(":
                    index += 2  # MASK, SPACING or DESIGNRULEWIDTH and its value
                low, high = point(words, index), point(words, index + 4)
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["shapes"].append((layer, tuple(int(value) for value in low + high)))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                x, y = point(words, index + 2)
                ports[-1]["place"] = (int(x), int(y), words[index + 6])
                index += 7
            elif key in ("POLYGON", "VIA"):
                raise Unreadable(f"DEF pin {name} has a {key} shape")
            else:
                if key == "NET":
                    net = words[index + 2]
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        shapes = []
        for port in ports:
            if port["shapes"] and not port["place"]:
                raise Unreadable(f"DEF pin {name} has a port without placement")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                x, y, orient = port["place"]
                if orient not in ORIENTS:
                    raise Unreadable(f"DEF pin {name} has orientation {orient}")
                low, high = ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)
                shapes.append((layer, box(x + low[0], y + low[1], x + high[0], y + high[1])))
        pins[name] = {"net": net, "shapes": shapes}
    return pins


# DEF SUPPLY GRID
# Special wires are taken flush at their end points, as the database writes
# them. Only wires on the supply layer are kept.
def read_supply_grid(text, path, supply_layer):
    _, entries = section(text, "SPECIALNETS", path)
    nets = {}
    for words in entries:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else ""
        straps = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or word == "NEW":
                index += 1 if word == "NEW" else 2 + (words[index + 1] == "SHIELD")
                layer, width, index = words[index], int(words[index + 1]), index + 2
                points, after_via = [], False
                while index < len(words) and words[index] != "NEW":
                    if words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    elif words[index] == "+":
                        break
                    elif words[index] == "(":
                        end = words.index(")", index)
                        x, y = words[index + 1:index + 3]
                        x = int(points[-1][0] if x == "*" else x)
                        y = int(points[-1][1] if y == "*" else y)
                        if after_via and layer == supply_layer:
                            raise Unreadable(f"special wire of {name} continues past a via on {layer}")
                        points.append((x, y))
                        index = end + 1
                    else:
                        after_via = bool(points)
                        index += 1
                if layer != supply_layer:
                    continue
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2:
                        straps.append(box(x1 - width / 2, y1, x2 + width / 2, y2))
                    elif y1 == y2:
                        straps.append(box(x1, y1 - width / 2, x2, y2 + width / 2))
                    else:
                        raise Unreadable(f"special wire of {name} on {layer} is not orthogonal")
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON") and words[index + 2] == supply_layer:
                if words[index + 1] == "POLYGON":
                    raise Unreadable(f"special net {name} has a polygon on {supply_layer}")
                low, high = point(words, index + 3), point(words, index + 7)
                straps.append(box(*(int(value) for value in low + high)))
                index += 11
            else:
                index += 1
        if use in ("POWER", "GROUND"):
            nets[name] = straps
    return nets


# LEF PINS
def skip_statement(words, index):
    return words.index(";", index) + 1


def read_lef_pin(words, index, name):
    shapes = []
    while words[index] != "END":
        if words[index] != "PORT":
            index = skip_statement(words, index)
            continue
        index, layer = index + 1, None
        while words[index] != "END":
            if words[index] == "LAYER":
                layer = words[index + 1]
                index = skip_statement(words, index)
            elif words[index] == "RECT":
                end = words.index(";", index)
                values = words[index + 1:end]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"LEF pin {name} has a rectangle it cannot read")
                shapes.append((layer, box(*(float(value) for value in values))))
                index = end + 1
            elif words[index] == "CLASS":
                index = skip_statement(words, index)
            else:
                raise Unreadable(f"LEF pin {name} has a {words[index]} shape")
        index += 1
    if words[index + 1] != name:
        raise Unreadable(f"LEF pin {name} ends as {words[index + 1]}")
    return index + 2, shapes


def read_lef(path):
    words = words_of(Path(path).read_text())
    if "MACRO" not in words:
        raise Unreadable(f"{path} has no MACRO")
    index = words.index("MACRO") + 2
    macro, origin, pins = words[index - 1], (0.0, 0.0), {}
    while not (words[index] == "END" and words[index + 1] == macro):
        if words[index] == "PIN":
            name = words[index + 1]
            index, pins[name] = read_lef_pin(words, index + 2, name)
        elif words[index] == "OBS":
            index = words.index("END", index) + 1
        else:
            if words[index] == "ORIGIN":
                origin = (float(words[index + 1]), float(words[index + 2]))
            index = skip_statement(words, index)
    return macro, origin, pins


# COMPARISON
def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--sources", help="sign-off settings whose [power] sources must land on the supply pins")
    args = parser.parse_args()
    layer = args.supply_layer

    try:
        text = Path(args.def_file).read_text()
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not (design and units and die):
            raise Unreadable(f"{args.def_file} lacks DESIGN, UNITS or a rectangular DIEAREA")
        units, die_x, die_y = int(units[1]), int(die[1]), int(die[2])
        def_pins = read_def_pins(text, args.def_file)
        grid = read_supply_grid(text, args.def_file, layer)
        macro, origin, lef_pins = read_lef(args.lef)
        sources = {}
        if args.sources:
            with open(args.sources, "rb") as handle:
                sources = tomllib.load(handle)["power"]["sources"]
    except IndexError:
        print("FAIL abstract check cannot run: a section of the DEF or LEF is cut short")
        sys.exit(1)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, Unreadable) as fault:
        print(f"FAIL abstract check cannot run: {type(fault).__name__} {fault}")
        sys.exit(1)

    # Every shape goes to DEF units from the die's lower left corner.
    def from_lef(shape):
        x1, y1, x2, y2 = shape
        return (x1 + origin[0]) * units, (y1 + origin[1]) * units, (x2 + origin[0]) * units, (y2 + origin[1]) * units

    def from_def(shape):
        x1, y1, x2, y2 = shape
        return x1 - die_x, y1 - die_y, x2 - die_x, y2 - die_y

    def show(shape_layer, shape):
        return f"{shape_layer} ({' '.join(f'{value / units:.3f}' for value in shape)}) um".lstrip()

    faults = []
    if macro != design[1]:
        faults.append(f"LEF macro {macro} is not the DEF design {design[1]}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the LEF is no port of the DEF")
    for net in sorted(grid):
        if not grid[net]:
            faults.append(f"supply net {net} has no {layer} strap in the DEF")

    # SIGNAL PINS
    signal_pins = signal_shapes = 0
    for name, pin in sorted(def_pins.items()):
        if pin["net"] in grid:
            continue
        if name not in lef_pins:
            faults.append(f"pin {name} is missing from the LEF")
            continue
        expected = [(shape_layer, from_def(shape)) for shape_layer, shape in pin["shapes"]]
        found = [(shape_layer, from_lef(shape)) for shape_layer, shape in lef_pins[name]]
        if not expected or not found:
            faults.append(f"pin {name} has no shape in the {'DEF' if not expected else 'LEF'}")
            continue
        for shape in list(expected):
            match = next((other for other in found if other[0] == shape[0] and same(other[1], shape[1])), None)
            if match:
                expected.remove(shape)
                found.remove(match)
        for shape in list(expected):
            match = next((other for other in found if same(other[1], shape[1])), None)
            if match:
                place = show("", shape[1])
                faults.append(f"pin {name} layer {match[0]} in the LEF, {shape[0]} in the DEF, at {place}")
                expected.remove(shape)
                found.remove(match)
        faults += [f"pin {name} missing {show(*shape)}" for shape in expected]
        faults += [f"pin {name} extra {show(*shape)}" for shape in found]
        signal_pins += 1
        signal_shapes += len(pin["shapes"])

    # SUPPLY PINS
    # The taps are the supply pins of the DEF, one per tap site on a strap of
    # the net. Every tap must be a shape of the LEF pin, and every shape of
    # the LEF pin must lie on a strap of its net.
    supply_pins = taps = 0
    for net, straps in sorted(grid.items()):
        names = [name for name, pin in def_pins.items() if pin["net"] == net]
        if not names:
            faults.append(f"supply net {net} has no pin in the DEF")
        for name in names:
            expected = [(shape_layer, from_def(shape)) for shape_layer, shape in def_pins[name]["shapes"]]
            found = [(shape_layer, from_lef(shape)) for shape_layer, shape in lef_pins.get(name, [])]
            if not expected or not found:
                faults.append(f"pin {name} has no shape in the {'DEF' if not expected else 'LEF'}")
            for shape_layer, shape in expected:
                if shape_layer != layer or not any(inside(shape, from_def(strap)) for strap in straps):
                    tap = show(shape_layer, shape)
                    faults.append(f"pin {name} tap {tap} of the DEF lies on no {layer} strap of {net}")
                if not any(other == shape_layer and same(other_shape, shape) for other, other_shape in found):
                    faults.append(f"pin {name} missing {show(shape_layer, shape)}")
            for shape_layer, shape in found:
                if shape_layer != layer or not any(inside(shape, from_def(strap)) for strap in straps):
                    faults.append(f"pin {name} extra {show(shape_layer, shape)} on no {layer} strap of {net}")
            supply_pins += 1
            taps += len(expected)

    # SUPPLY SOURCES
    source_count = 0
    for net, sites in sorted(sources.items()):
        shapes = [(shape_layer, from_lef(shape)) for name in lef_pins if def_pins.get(name, {}).get("net") == net
                  for shape_layer, shape in lef_pins[name]]
        for site_layer, x, y in sites:
            site = (x * units - die_x, y * units - die_y) * 2
            if not any(shape_layer == site_layer and inside(site, shape) for shape_layer, shape in shapes):
                faults.append(f"source {net} {site_layer} ({x:.3f} {y:.3f}) um lies on no LEF pin shape of {net}")
            source_count += 1

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    straps = sum(len(straps) for straps in grid.values())
    print(f"PASS abstract {signal_pins} signal pins with {signal_shapes} shapes and {supply_pins} supply pins with {taps} "
          f"{layer} taps on {straps} straps match the DEF within {TOLERANCE} unit of 1/{units} um, "
          f"{source_count} supply sources lie on the taps")


if __name__ == "__main__":
    main()
