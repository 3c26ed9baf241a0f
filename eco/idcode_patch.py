import argparse
import json
import math
import random
import re
import sys

PATTERN_REPEATS = 16
HELD_LAYERS = re.compile(r"^(Via[3-9]|Metal[4-9]|TopVia\d|TopMetal\d)")


def fail(message):
    print(f"idcode patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line) and cell:
                sequential.add(cell)
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential:
            continue
        compiled[cell] = {}
        for pin, text in pins.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            compiled[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return compiled, sequential


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[clean(name)] = (cell, {pin: clean(net) for pin, net in pins.items() if net.strip()})
    return instances


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# DEF
def read_def(path):
    units = 1000
    places = {}
    layers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[clean(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = clean(stripped.split()[1])
                    layers[net] = set()
                if net:
                    layers[net].update(re.findall(r"\b((?:Top)?(?:Metal|Via)\d)\b", stripped))
                    layers[net].update(re.findall(r"\b(Via\d)_\w+", stripped))
                if stripped.endswith(";"):
                    net = None
    return places, layers


# SIMULATION
class Cone:
    """Bit-parallel evaluation of the logic between registers and ports."""

    def __init__(self, instances, functions, sequential):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if cell in functions and pin in functions[cell]:
                    self.driver[net] = (name, pin)
                elif cell in sequential and pin in ("Q", "Q_N"):
                    self.driver[net] = (name, pin)

    def evaluate(self, nets, sources, mask):
        values = dict(sources)
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = self.driver.get(net)
            if driver is None:
                fail(f"net {net} has no driver and no source value")
            name, pin = driver
            cell, pins = self.instances[name]
            if cell not in self.functions:
                fail(f"net {net} comes from register {name} that has no source value")
            missing = [pins[p] for p in pins if p not in self.functions[cell] and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[pins[p]] for p in pins if p not in self.functions[cell]}
            values[net] = eval(self.functions[cell][pin], {}, {"v": inputs}) & mask
            stack.pop()
        return values

    def fanin(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and self.instances[driver[0]][0] in self.functions:
                cell, pins = self.instances[driver[0]]
                stack.extend(pins[p] for p in pins if p not in self.functions[cell])
        return seen


def register_outputs(instances, sequential, register):
    """Flop of a register bit, the pin that carries its value, and its other output."""
    for name, (cell, pins) in instances.items():
        if cell not in sequential:
            continue
        for pin in ("Q", "Q_N"):
            if pins.get(pin) == register:
                other = "Q_N" if pin == "Q" else "Q"
                return name, pin, pins.get(other)
    fail(f"no register drives {register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", default="u_tap.dr_shift", help="the shift register that captures the IDCODE")
    parser.add_argument("--capture", nargs="+", required=True, help="REGISTER=VALUE terms of the IDCODE capture")
    parser.add_argument("--version", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--manufacturer", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--prefix", default="eco_idcode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-upper-layers", action="store_true",
                        help="refuse a patch that would reroute a net wired above Metal3")
    parser.add_argument("--verify", help="check this patch instead of deriving one")
    parser.add_argument("-o", "--output")
    parser.add_argument("--table")
    parser.add_argument("--tcl", help="the patch as Tcl lists for the routing stage")
    args = parser.parse_args()
    if not args.verify and not (args.output and args.table and args.tcl):
        parser.error("a derived patch needs -o, --table and --tcl")

    functions, sequential = read_functions(args.liberty)
    instances = read_netlist(args.netlist)
    places, layers = read_def(args.def_file)
    cone = Cone(instances, functions, sequential)
    rng = random.Random(args.seed)

    # REGISTER BITS
    bits = []
    for index in range(32):
        flop, value_pin, _ = register_outputs(instances, sequential, f"{args.register}[{index}]")
        cell, pins = instances[flop]
        if "D" not in pins:
            fail(f"{flop} has no D input")
        bits.append({"bit": index, "flop": flop, "inverted": value_pin == "Q_N", "d_net": pins["D"]})
    capture_terms = []
    for term in args.capture:
        register, value = term.split("=")
        capture_terms.append((register, int(value, 0)))

    # SOURCES
    # Every register and port in the fan-in of the 32 D inputs is a source.
    # The capture registers run through all their codes and the rest are
    # random, each code PATTERN_REPEATS times.
    d_nets = [bit["d_net"] for bit in bits]
    region = cone.fanin(d_nets)
    capture_width = {}
    for register, value in capture_terms:
        width = 0
        while True:
            name = f"{register}[{width}]"
            if not any(instances[n][1].get(p) == name for n in instances if instances[n][0] in sequential for p in ("Q", "Q_N")):
                break
            width += 1
        if width == 0:
            fail(f"no register bits named {register}[...]")
        capture_width[register] = width
    variables = [(register, i) for register, _ in capture_terms for i in range(capture_width[register])]
    codes = 1 << len(variables)
    patterns = codes * PATTERN_REPEATS
    mask = (1 << patterns) - 1
    sources = {}
    for position, (register, i) in enumerate(variables):
        word = 0
        for pattern in range(patterns):
            if (pattern % codes) >> position & 1:
                word |= 1 << pattern
        flop, value_pin, other = register_outputs(instances, sequential, f"{register}[{i}]")
        sources[f"{register}[{i}]"] = word
        if other:
            sources[other] = ~word & mask
    for net in region:
        if net in sources:
            continue
        driver = cone.driver.get(net)
        if driver and instances[driver[0]][0] in functions:
            continue
        if driver and instances[driver[0]][0] in sequential:
            cell, pins = instances[driver[0]]
            word = rng.getrandbits(patterns)
            sources[pins.get("Q", f"{driver[0]}/Q")] = word
            if pins.get("Q_N"):
                sources[pins["Q_N"]] = ~word & mask
        else:
            sources[net] = rng.getrandbits(patterns)

    # CAPTURE TERM
    capture = 0
    for pattern in range(patterns):
        code = pattern % codes
        hit = True
        position = 0
        for register, value in capture_terms:
            for i in range(capture_width[register]):
                if (code >> position & 1) != (value >> i & 1):
                    hit = False
                position += 1
        if hit:
            capture |= 1 << pattern
    values = cone.evaluate(sorted(region), sources, mask)

    # PRESENT IDCODE
    present = 0
    for bit in bits:
        word = values[bit["d_net"]] & capture
        if word == capture:
            d_value = 1
        elif word == 0:
            d_value = 0
        else:
            fail(f"{args.register}[{bit['bit']}] does not capture a constant")
        bit["d_capture"] = d_value
        present |= (d_value ^ bit["inverted"]) << bit["bit"]
    target = (present & ~0xF0000FFE) | (args.version << 28) | (args.manufacturer << 1)
    if args.version >> 4 or args.manufacturer >> 11:
        fail("the version takes 4 bits and the manufacturer code 11")
    changed = [bit for bit in bits if (present ^ target) >> bit["bit"] & 1]
    print(f"idcode patch: present 0x{present:08X}, target 0x{target:08X}, {len(changed)} bits change")
    if not changed:
        fail("the target IDCODE equals the present one")

    def held(net):
        return sorted(layer for layer in layers.get(net, ()) if HELD_LAYERS.match(layer))

    for bit in changed:
        if held(bit["d_net"]) and args.hold_upper_layers:
            fail(f"the D input net {bit['d_net']} of bit {bit['bit']} is wired on {' '.join(held(bit['d_net']))}")

    # CHECK
    # The patched cone must capture the target and follow the old D inputs
    # in every other cycle.
    def check(connections):
        patched = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
        for name, pin, net in connections:
            if name not in patched:
                fail(f"the patch names no instance {name}")
            patched[name][1][pin] = net
        patched_cone = Cone(patched, functions, sequential)
        d_nets = {bit["bit"]: patched[bit["flop"]][1]["D"] for bit in bits}
        outputs = patched_cone.evaluate(sorted(set(d_nets.values())), sources, mask)
        captured = 0
        for bit in bits:
            word = outputs[d_nets[bit["bit"]]]
            if word & capture not in (0, capture):
                fail(f"patched bit {bit['bit']} does not capture a constant")
            if (word ^ values[bit["d_net"]]) & ~capture & mask:
                fail(f"patched bit {bit['bit']} differs outside the capture")
            captured |= ((word & capture == capture) ^ bit["inverted"]) << bit["bit"]
        if captured != target:
            fail(f"patched cone captures 0x{captured:08X}, not 0x{target:08X}")

    if args.verify:
        check(json.load(open(args.verify))["connections"])
        print(f"idcode patch: {args.verify} captures 0x{target:08X} and leaves every other cycle as it was")
        return

    # CAPTURE NET
    # A net that already carries the term, or its complement, which then
    # takes a spare inverter.
    flops_at = [places[bit["flop"]] for bit in changed]
    centre = (sum(p[0] for p in flops_at) / len(flops_at), sum(p[1] for p in flops_at) / len(flops_at))
    candidates = []
    for net, word in values.items():
        if net not in region or net in d_nets:
            continue
        if word == capture:
            polarity = 1
        elif word == ~capture & mask:
            polarity = 0
        else:
            continue
        driver = cone.driver.get(net)
        if not driver or instances[driver[0]][0] not in functions:
            continue
        if held(net) and args.hold_upper_layers:
            continue
        x, y = places[driver[0]]
        candidates.append((bool(held(net)), polarity == 0, math.hypot(x - centre[0], y - centre[1]), net, polarity))
    if not candidates:
        fail("no net carries the capture term or its complement" + (" below Metal4" if args.hold_upper_layers else ""))
    candidates.sort()
    _, _, _, capture_net, polarity = candidates[0]
    print(f"idcode patch: capture term on {capture_net}" + ("" if polarity else " (complement)"))

    # SPARES
    clusters = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"spare_([a-z]\d+)_(\w+?)_(\d+)$", name)
        if not match or match.group(2) == "tie":
            continue
        outputs = [pin for pin in pins if cell in functions and pin in functions[cell]]
        inputs = [pin for pin in pins if cell in functions and pin not in functions[cell]]
        if any(pins[pin] for pin in outputs) or any(not pins[pin].startswith(f"spare_{match.group(1)}_low_") for pin in inputs):
            continue
        # A tie net wired above Metal3 would have to change there once its
        # spare leaves it.
        if any(HELD_LAYERS.match(layer) for pin in inputs for layer in layers.get(pins[pin], ())):
            continue
        clusters.setdefault(match.group(1), {}).setdefault(cell, []).append(name)
    for cluster in clusters.values():
        for names in cluster.values():
            names.sort(key=lambda name: int(name.rsplit("_", 1)[1]))
    cluster_at = {}
    for cluster, cells in clusters.items():
        points = [places[name] for names in cells.values() for name in names]
        cluster_at[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def take(cluster, cell):
        names = clusters[cluster].get(cell, [])
        return names.pop(0) if names else None

    # A later patch on a patched design takes a prefix of its own.
    nets = {net for _, pins in instances.values() for net in pins.values()}
    prefix = args.prefix
    round_number = 1
    while any(net.startswith(prefix + "_") for net in nets):
        round_number += 1
        prefix = f"{args.prefix}{round_number}"
    args.prefix = prefix

    connections = []
    used = []
    new_nets = []
    capture_driver = places[cone.driver[capture_net][0]]
    if not polarity:
        ranked = sorted(clusters, key=lambda c: distance(cluster_at[c], capture_driver) + distance(cluster_at[c], centre))
        for cluster in ranked:
            inverter = take(cluster, "sg13g2_inv_2")
            if inverter:
                break
        else:
            fail("no spare inverter is left for the capture term")
        new_capture = f"{args.prefix}_capture"
        new_nets.append(new_capture)
        connections += [(inverter, "A", capture_net), (inverter, "Y", new_capture)]
        used.append((inverter, cluster, "capture term"))
        capture_net = new_capture
        capture_driver = places[inverter]

    # GATES
    # D goes to D & !capture where the captured bit falls and to D | capture
    # where it rises. A mux2 does either in one cell, with its A1 left on the
    # tie for a fall. Otherwise an inverter and a nor2 make the fall and a
    # nor2 and an inverter the rise.
    for bit in changed:
        flop_at = places[bit["flop"]]
        d_driver = places[cone.driver[bit["d_net"]][0]]
        ranked = sorted(clusters, key=lambda c: distance(cluster_at[c], flop_at) + distance(cluster_at[c], d_driver)
                        + distance(cluster_at[c], capture_driver))
        rising = bit["d_capture"] == 0
        out_net = f"{args.prefix}_{bit['bit']}"
        for cluster in ranked:
            if clusters[cluster].get("sg13g2_mux2_1"):
                mux = take(cluster, "sg13g2_mux2_1")
                connections += [(mux, "A0", bit["d_net"]), (mux, "S", capture_net), (mux, "X", out_net)]
                if rising:
                    connections.append((mux, "A1", capture_net))
                used.append((mux, cluster, f"bit {bit['bit']} {'rise' if rising else 'fall'}"))
                break
            if clusters[cluster].get("sg13g2_nor2_1") and clusters[cluster].get("sg13g2_inv_2"):
                nor = take(cluster, "sg13g2_nor2_1")
                inverter = take(cluster, "sg13g2_inv_2")
                middle = f"{out_net}_n"
                new_nets.append(middle)
                if rising:
                    connections += [(nor, "A", bit["d_net"]), (nor, "B", capture_net), (nor, "Y", middle),
                                    (inverter, "A", middle), (inverter, "Y", out_net)]
                else:
                    connections += [(inverter, "A", bit["d_net"]), (inverter, "Y", middle),
                                    (nor, "A", middle), (nor, "B", capture_net), (nor, "Y", out_net)]
                used.append((nor, cluster, f"bit {bit['bit']} {'rise' if rising else 'fall'}"))
                used.append((inverter, cluster, f"bit {bit['bit']} {'rise' if rising else 'fall'}"))
                break
        else:
            fail(f"no spare cells are left for bit {bit['bit']}")
        new_nets.append(out_net)
        connections.append((bit["flop"], "D", out_net))

    check(connections)

    # OUTPUT
    touched = sorted({net for _, _, net in connections} | {instances[name][1].get(pin) for name, pin, _ in connections
                                                             if instances[name][1].get(pin)})
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    for name, pin, net in connections:
        patched[name][1][pin] = net
    longest = 0.0
    for net in touched:
        pins_at = [places[name] for name, (cell, pins) in patched.items() if net in pins.values()]
        if pins_at:
            longest = max(longest, max(p[0] for p in pins_at) - min(p[0] for p in pins_at)
                          + max(p[1] for p in pins_at) - min(p[1] for p in pins_at))
    patch = {
        "present": f"0x{present:08X}",
        "target": f"0x{target:08X}",
        "capture_net": capture_net,
        "bits": [{"bit": bit["bit"], "flop": bit["flop"], "d_net": bit["d_net"],
                  "captured": f"{(present >> bit['bit']) & 1}->{(target >> bit['bit']) & 1}"} for bit in changed],
        "new_nets": sorted(set(new_nets)),
        "connections": [list(connection) for connection in connections],
        "touched_nets": touched,
        "spares": [{"cell": name, "cluster": cluster, "use": use} for name, cluster, use in used],
        "upper_layer_nets": {net: held(net) for net in touched if held(net)},
    }
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.table, "w") as handle:
        handle.write("spare,master,cluster,use\n")
        for name, cluster, use in used:
            handle.write(f"{name},{instances[name][0]},{cluster},{use}\n")
    with open(args.tcl, "w") as handle:
        handle.write("set eco_connections {\n")
        for name, pin, net in connections:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_nets {" + " ".join(f"{{{net}}}" for net in sorted(set(new_nets))) + "}\n")
        handle.write("set eco_touched {" + " ".join(f"{{{net}}}" for net in touched) + "}\n")
    clusters_used = sorted({cluster for _, cluster, _ in used})
    print(f"idcode patch: {len(used)} spares in clusters {' '.join(clusters_used)}, {len(touched)} nets touched, "
          f"largest net span {longest:.0f} um")
    for name, cluster, use in used:
        print(f"  {name:28s} {cluster}  {use}")
    for net in touched:
        if held(net):
            print(f"idcode patch: note: {net} is wired on {' '.join(held(net))} and loses that wiring")


if __name__ == "__main__":
    main()
