import argparse
import hashlib
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit("pin list: the DEF has no UNITS or PINS section")
    scale = int(units[1])

    # ONE ROW PER PORT
    rows = []
    for entry in re.split(r"\n\s*- ", section[2])[1:]:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed or placed[3] != "N":
            sys.exit(f"pin list: {name} is not one shape placed north-facing")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        x = int(placed[1]) + (x0 + x1) / 2
        y = int(placed[2]) + (y0 + y1) / 2
        rows.append(f"{name},{layer},{x / scale:.3f},{y / scale:.3f},{(x1 - x0) / scale:.3f},{(y1 - y0) / scale:.3f}")
    if len(rows) != int(section[1]) - len(re.findall(r"USE (?:POWER|GROUND)", section[2])):
        sys.exit("pin list: the PINS count does not match the entries read")

    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    lines = [f"# {args.title}", f"# from a DEF with sha256 {digest}", "port,layer,x_um,y_um,width_um,height_um"]
    Path(args.output).write_text("\n".join(lines + sorted(rows)) + "\n")
    print(f"pin list: {len(rows)} ports written to {args.output}")


if __name__ == "__main__":
    main()
