#!/usr/bin/env python3
"""Takes the activity window of a power run from the window events that its first simulation printed."""

import argparse
import re
import sys

EVENT = re.compile(r"^GLS WINDOW (tile_end|store) ([\d.]+)(?: ([\d.]+))?$")
MIN_TILES = 3
MIN_STORE_CYCLES = 5000
CORE_PERIOD_NS = 8.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--kind", choices=["tiles", "store"], required=True,
                        help="tiles: first to last output tile end; store: the longest MBIST hold")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tile_ends = []
    stores = []
    for line in open(args.log, errors="replace"):
        match = EVENT.match(line.strip())
        if match and match[1] == "tile_end":
            tile_ends.append(float(match[2]))
        elif match:
            stores.append((float(match[2]), float(match[3])))

    if args.kind == "tiles":
        if len(tile_ends) < MIN_TILES:
            sys.exit(f"power window: {len(tile_ends)} tile ends in {args.log}, at least {MIN_TILES} needed")
        start, end = tile_ends[0], tile_ends[-1]
        what = f"{len(tile_ends) - 1} output tiles"
    else:
        if not stores:
            sys.exit(f"power window: no MBIST hold in {args.log}")
        start, end = max(stores, key=lambda span: span[1] - span[0])
        if (end - start) / CORE_PERIOD_NS < MIN_STORE_CYCLES:
            sys.exit(f"power window: the longest hold in {args.log} lasts {(end - start) / CORE_PERIOD_NS:.0f} cycles")
        what = f"an MBIST hold of {(end - start) / CORE_PERIOD_NS:.0f} cycles"

    # Activity starts are given in ticks of the finest time precision, 1 ps here.
    with open(args.output, "w") as stream:
        stream.write(f"{start:.3f} {end:.3f} {round(start * 1000)}\n")
    print(f"power window: {start:.3f} to {end:.3f} ns, {what}")


if __name__ == "__main__":
    main()
