import argparse
import re
import sys


def number(text):
    return int(text, 0)


def idcode(version, part, manufacturer):
    return version << 28 | part << 12 | manufacturer << 1 | 1


def refuse(message):
    print(f"chip-code: refused, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--version", type=number, required=True)
    parser.add_argument("--manufacturer", type=number, required=True)
    parser.add_argument("--part", type=number, required=True)
    parser.add_argument("--earlier", nargs="*", default=[], metavar="RELEASE=VERSION:MANUFACTURER")
    parser.add_argument("--start-rtl", required=True, help="the TAP source of the start layout")
    args = parser.parse_args()

    if not 0 <= args.version < 1 << 4:
        refuse(f"version {args.version} does not fit in 4 bits")
    if not 0 <= args.manufacturer < 1 << 11:
        refuse(f"manufacturer code 0x{args.manufacturer:X} does not fit in 11 bits")
    target = idcode(args.version, args.part, args.manufacturer)

    # EARLIER RELEASES
    taken = []
    for entry in args.earlier:
        match = re.fullmatch(r"([\w.]+)=(\w+):(\w+)", entry)
        if not match:
            sys.exit(f"chip-code: {entry} is not RELEASE=VERSION:MANUFACTURER")
        if target == idcode(number(match.group(2)), args.part, number(match.group(3))):
            taken.append(match.group(1))
    if taken:
        refuse(f"0x{target:08X} is the IDCODE of release{'s' if len(taken) > 1 else ''} {' and '.join(taken)}")

    # START
    # The start layout is built from this TAP, so it reads the same value.
    found = re.findall(r"IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", open(args.start_rtl).read())
    if len(found) != 1:
        sys.exit(f"chip-code: {args.start_rtl} holds {len(found)} IDCODE values, not one")
    start = int(found[0].replace("_", ""), 16)
    if start >> 12 & 0xFFFF != args.part or not start & 1:
        sys.exit(f"chip-code: the start reads 0x{start:08X}, whose part number or bit 0 differs from 0x{args.part:04X}")
    if target == start:
        refuse(f"the start already reads 0x{target:08X}, so there is nothing to change")

    print(f"chip-code: target 0x{target:08X} (version {args.version}, manufacturer 0x{args.manufacturer:03X}), "
          f"the start reads 0x{start:08X}")


if __name__ == "__main__":
    main()
