#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from typing import NamedTuple

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_2"]
EPSILON_0 = 8.8541878128e-12  # F/m


class Corner(NamedTuple):
    name: str
    section: str  # section of cornerMOSlv.lib
    volts: float
    celsius: float
    liberty: str


CORNERS = [
    Corner("typ", "mos_tt", 1.20, 25, "typ_1p20V_25C"),
    Corner("slow", "mos_ss", 1.08, 125, "slow_1p08V_125C"),
    Corner("fast", "mos_ff", 1.32, -40, "fast_1p32V_m40C"),
]

# AC analysis points, 1 MHz to 100 MHz
FREQ_LOW = 1e6
FREQ_HIGH = 100e6
FLATNESS = 0.02  # allowed change of C across the band

# A fill cell holds no device, so anything above this is a netlist fault.
FILL_LIMIT_FF = 0.01

# The simulated value sits below W*L*eps/tox because poly depletion and the
# inversion charge centroid add to the physical oxide. Outside this band the
# deck or the netlist is wrong.
RATIO_BAND = (0.5, 1.1)

# Device subcircuit of the cell netlist and the model card that carries its oxide
OXIDE_MODELS = {
    "sg13_lv_nmos": ("sg13g2_lv_nmos_psp", "sg13g2_lv_nmos_toxo"),
    "sg13_lv_pmos": ("sg13g2_lv_pmos_psp", "sg13g2_lv_pmos_toxo"),
}

SI_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Failure(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} not found: {path}")
    return path.read_text(errors="replace")


def spice_number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:[eE][-+]?\d+)?)(meg|[afpnumk])?", text.strip().lower())
    if not match:
        raise Failure(f"cannot read SPICE number '{text}'")
    scale = {"a": 1e-18, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6}
    return float(match[1]) * scale.get(match[2], 1.0)


# NETLIST

def read_subckt(netlist_text, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*?)$(.*?)^\.ends", netlist_text, re.M | re.S | re.I)
    if not match:
        raise Failure(f"cell {cell} not in the netlist")
    pins = match[1].split()
    if "VDD" not in pins or "VSS" not in pins:
        raise Failure(f"cell {cell} has no VDD and VSS pins ({' '.join(pins)})")
    devices = []
    for line in match[2].splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        if fields[0][0] not in "XxMm":
            raise Failure(f"cell {cell} holds an element the estimate can't size: {line.strip()}")
        model = next((field for field in fields[1:] if "=" not in field and field in OXIDE_MODELS), None)
        if model is None:
            raise Failure(f"cell {cell} holds a device of unknown model: {line.strip()}")
        params = dict(field.lower().split("=", 1) for field in fields if "=" in field)
        try:
            width = spice_number(params["w"])
            length = spice_number(params["l"])
        except KeyError:
            raise Failure(f"cell {cell} device {fields[0]} has no w or l")
        multiplier = spice_number(params.get("m", "1"))
        devices.append({"name": fields[0], "model": model, "area": width * length * multiplier})
    return pins, devices


# MODEL CARDS

def corner_sections(corner_text):
    return set(re.findall(r"^\s*\.lib\s+(\S+)\s*$", corner_text, re.M | re.I))


def corner_param(corner_text, section, param):
    body = re.search(rf"^\s*\.lib\s+{section}\s*$(.*?)^\s*\.endl", corner_text, re.M | re.S | re.I)
    if not body:
        raise Failure(f"section {section} not in the MOS corner library")
    value = re.search(rf"\.param\s+{param}\s*=\s*(\S+)", body[1])
    if not value:
        raise Failure(f"{param} not set in section {section}")
    return float(value[1])


def oxide(parm_text, model):
    card = re.search(rf"^\.model\s+{model}\s+(.*?)(?=^\.model|\Z)", parm_text, re.M | re.S)
    if not card:
        raise Failure(f"model card {model} not found")
    tox = re.search(r"\btoxo\s*=\s*'?([\d.eE+-]+)", card[1])
    eps = re.search(r"\bepsroxo\s*=\s*'?([\d.eE+-]+)", card[1])
    if not tox or not eps:
        raise Failure(f"toxo or epsroxo missing from model card {model}")
    return float(tox[1]), float(eps[1])


# KIT VIEWS

def lef_area(lef_text, cell):
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.M | re.S)
    if not match:
        raise Failure(f"cell {cell} has no SIZE in the LEF")
    return float(match[1]) * float(match[2])


def liberty_leakage_nw(liberty_text, cell, path):
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)([fpnum]?)W"?', liberty_text)
    if not unit:
        raise Failure(f"no leakage_power_unit in {path}")
    scale = float(unit[1]) * SI_PREFIX[unit[2]] / 1e-9
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', liberty_text, re.M)
    if not start:
        raise Failure(f"cell {cell} not in {path}")
    end = re.compile(r"^\s*cell\s*\(", re.M).search(liberty_text, start.end())
    body = liberty_text[start.end():end.start() if end else len(liberty_text)]
    value = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
    if not value:
        raise Failure(f"cell {cell} has no cell_leakage_power in {path}")
    return float(value[1]) * scale


# SIMULATION

def write_deck(path, cell, pins, corner, corner_lib, netlist):
    nodes = " ".join("vdd" if pin == "VDD" else "0" if pin == "VSS" else f"open_{pin.lower()}" for pin in pins)
    path.write_text(f"""* {cell} supply capacitance, {corner.name} corner
.lib {corner_lib} {corner.section}
.include {netlist}
.temp {corner.celsius}

Vsupply vdd 0 dc {corner.volts} ac 1
Xcell {nodes} {cell}

.control
op
let leak = -i(vsupply)
echo "RESULT leak_a $&leak"
ac dec 2 {FREQ_LOW:g} {FREQ_HIGH:g}
let cap = -imag(i(vsupply)) / (2 * pi * frequency)
let cap_low = cap[0]
let cap_high = cap[length(cap) - 1]
echo "RESULT cap_low_f $&cap_low"
echo "RESULT cap_high_f $&cap_high"
.endc
.end
""")


def run_deck(deck, env):
    log = deck.with_suffix(".log")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    except FileNotFoundError:
        raise Failure("ngspice not found on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice timed out on {deck}")
    log.write_text(result.stdout)
    errors = [line.strip() for line in result.stdout.splitlines() if re.search(r"error|abort", line, re.I)]
    if result.returncode != 0 or errors:
        reason = errors[0] if errors else f"exit {result.returncode}"
        raise Failure(f"ngspice failed on {deck.name}: {reason} (see {log})")
    values = dict(re.findall(r"^RESULT (\w+) (\S+)$", result.stdout, re.M))
    try:
        return {key: float(values[key]) for key in ("leak_a", "cap_low_f", "cap_high_f")}
    except (KeyError, ValueError):
        raise Failure(f"no result in ngspice output of {deck.name} (see {log})")


def main():
    parser = argparse.ArgumentParser(description="Supply capacitance of the kit's decap cells from ngspice")
    parser.add_argument("--work", required=True, help="folder for decks and logs")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    parser.add_argument("--netlist", help="cell netlist (default: the kit's SPICE netlist)")
    args = parser.parse_args()
    started = time.monotonic()

    # KIT FILES
    kit = Path(args.pdk_root) / "ihp-sg13g2"
    netlist = Path(args.netlist or kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice").resolve()
    models = kit / "libs.tech/ngspice/models"
    corner_lib = models / "cornerMOSlv.lib"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    platform = Path(args.platform_dir)
    netlist_text = read_text(netlist, "cell netlist")
    corner_text = read_text(corner_lib, "MOS corner library")
    parm_text = read_text(models / "sg13g2_moslv_parm.lib", "MOS model cards")
    lef_text = read_text(platform / "lef/sg13g2_stdcell.lef", "cell LEF")
    read_text(spiceinit, "ngspice init file")
    for osdi in re.findall(r"^osdi\s+'\$PDK_ROOT/\$PDK/(\S+)'", spiceinit.read_text(), re.M):
        read_text(kit / osdi, "compiled model")

    # CORNERS
    sections = corner_sections(corner_text)
    corners = []
    for corner in CORNERS:
        if corner.section in sections:
            corners.append(corner)
        elif corner.name == "typ":
            raise Failure(f"typical section {corner.section} not in {corner_lib}")
        else:
            print(f"note: section {corner.section} not in the MOS corner library, {corner.name} corner left out", file=sys.stderr)
    liberty = {corner.name: read_text(platform / f"lib/sg13g2_stdcell_{corner.liberty}.lib", "Liberty file")
               for corner in corners}

    # OXIDE
    cox = {}  # F/m2 per corner and device
    tox_nm = {}
    for corner in corners:
        for device, (card, scale_param) in OXIDE_MODELS.items():
            tox, eps = oxide(parm_text, card)
            tox *= corner_param(corner_text, corner.section, scale_param)
            cox[corner.name, device] = eps * EPSILON_0 / tox
            tox_nm[corner.name, device] = tox * 1e9

    # SIMULATION
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    shutil.copy(spiceinit, work / ".spiceinit")
    env = dict(os.environ, PDK_ROOT=str(Path(args.pdk_root).resolve()), PDK="ihp-sg13g2")
    rows = []
    checks = []
    for cell in args.cells:
        pins, devices = read_subckt(netlist_text, cell)
        row = {"cell": cell, "area_um2": lef_area(lef_text, cell), "gate_um2": sum(d["area"] for d in devices) * 1e12}
        for corner in corners:
            deck = work / f"{cell}_{corner.name}.cir"
            write_deck(deck, cell, pins, corner, corner_lib, netlist)
            result = run_deck(deck, env)
            cap_ff = result["cap_low_f"] * 1e15
            cap_high_ff = result["cap_high_f"] * 1e15
            hand_ff = sum(d["area"] * cox[corner.name, d["model"]] for d in devices) * 1e15

            if "decap" in cell:
                if not cap_ff > 0:
                    raise Failure(f"{cell} gives {cap_ff:.3g} fF at the {corner.name} corner")
                if abs(cap_high_ff - cap_ff) > FLATNESS * cap_ff:
                    raise Failure(f"{cell} capacitance moves from {cap_ff:.2f} fF to {cap_high_ff:.2f} fF "
                                  f"across {FREQ_LOW:g} to {FREQ_HIGH:g} Hz at the {corner.name} corner")
                if not hand_ff > 0:
                    raise Failure(f"{cell} has no gate area in the netlist")
                ratio = cap_ff / hand_ff
                if not RATIO_BAND[0] <= ratio <= RATIO_BAND[1]:
                    raise Failure(f"{cell} ngspice/hand ratio {ratio:.2f} outside {RATIO_BAND} at the {corner.name} corner")
            elif abs(cap_ff) > FILL_LIMIT_FF:
                raise Failure(f"{cell} gives {cap_ff:.3g} fF although it should hold no device")

            row[f"cap_{corner.name}_ff"] = cap_ff
            row[f"density_{corner.name}_ff_um2"] = cap_ff / row["area_um2"]
            row[f"leak_{corner.name}_nw"] = liberty_leakage_nw(liberty[corner.name], cell, f"{corner.liberty} Liberty")
            checks.append({"cell": cell, "corner": corner.name, "hand_ff": hand_ff, "sim_ff": cap_ff,
                           "ratio": cap_ff / hand_ff if hand_ff else None,
                           "sim_leak_nw": result["leak_a"] * corner.volts * 1e9 + 0.0,
                           "lib_leak_nw": row[f"leak_{corner.name}_nw"]})
        rows.append(row)

    # TABLE
    columns = ["cell", "area_um2"]
    columns += [f"cap_{c.name}_ff" for c in corners]
    columns += [f"density_{c.name}_ff_um2" for c in corners]
    columns += [f"leak_{c.name}_nw" for c in corners]
    print(" ".join(f"{name:<16}" if name == "cell" else f"{name:>{max(8, len(name))}}" for name in columns))
    for row in rows:
        cells = []
        for name in columns:
            width = max(8, len(name))
            if name == "cell":
                cells.append(f"{row[name]:<16}")
            elif name.startswith("density"):
                cells.append(f"{row[name]:>{width}.3f}")
            elif name.startswith("leak"):
                cells.append(f"{row[name]:>{width}.4f}")
            else:
                cells.append(f"{row[name]:>{width}.2f}")
        print(" ".join(cells))

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row[name] if name == "cell" else f"{row[name]:.6g}" for name in columns])

    # CROSS-CHECK
    print()
    print("oxide from the model cards (toxo times the corner's factor, epsroxo 3.9):")
    for corner in corners:
        print(f"  {corner.name:<5} " + "  ".join(
            f"{device} tox {tox_nm[corner.name, device]:.4f} nm cox {cox[corner.name, device] * 1e3:.2f} fF/um2"
            for device in OXIDE_MODELS))
    print()
    print(f"{'cell':<16} {'corner':<6} {'gate_um2':>8} {'hand_ff':>8} {'sim_ff':>8} {'ratio':>6} "
          f"{'sim_leak_nw':>11} {'lib_leak_nw':>11}")
    gates = {row["cell"]: row["gate_um2"] for row in rows}
    for check in checks:
        ratio = f"{check['ratio']:.3f}" if check["ratio"] is not None else "-"
        print(f"{check['cell']:<16} {check['corner']:<6} {gates[check['cell']]:>8.3f} {check['hand_ff']:>8.2f} "
              f"{check['sim_ff']:>8.2f} {ratio:>6} {check['sim_leak_nw']:>11.4f} {check['lib_leak_nw']:>11.4f}")
    print()
    print(f"{len(checks)} ngspice runs in {time.monotonic() - started:.1f} s, decks and logs in {args.work}, table in {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"decap_capacitance: {failure}")
