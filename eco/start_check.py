import argparse
import hashlib
import os
import struct
import sys

# GDS records that carry the date and time of writing
DATED_RECORDS = {0x0102, 0x0502}
KINDS = ("def", "gds", "gds-content", "netlist")
CHECKED = ("def", "gds-content", "netlist")


def gds_content_hash(path):
    """SHA-256 of a GDS with the writing dates of the library and its cells zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record in DATED_RECORDS:
            digest.update(data[position:position + 4] + bytes(length - 4))
        else:
            digest.update(data[position:position + length])
        position += length
        if record == 0x0400:
            break
    return digest.hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sums(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in KINDS or len(words[0]) != 64:
            raise ValueError(f"{path} line {number} is not 'SUM KIND FILE': {line.strip()}")
        expected[words[1]] = words[0]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--write", action="store_true", help="write the sums of this layout instead of checking it")
    parser.add_argument("--title", default="", help="first comment line of a written file")
    args = parser.parse_args()

    for path in (args.def_file, args.gds, args.netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL start check: {path} is missing or empty")
            return 1
    found = {"def": file_hash(args.def_file), "gds": file_hash(args.gds), "gds-content": gds_content_hash(args.gds),
             "netlist": file_hash(args.netlist)}

    # WRITE
    if args.write:
        files = {"def": args.def_file, "gds": args.gds, "gds-content": args.gds, "netlist": args.netlist}
        with open(args.sums, "w") as handle:
            if args.title:
                handle.write(f"# {args.title}\n")
            handle.write("# The GDS writer stamps the date into the library and cell headers, so the\n"
                         "# start is compared on the GDS with those dates zeroed.\n")
            for kind in KINDS:
                handle.write(f"{found[kind]} {kind} {files[kind]}\n")
        for kind in KINDS:
            print(f"{args.sums}: {kind} {found[kind]}")
        return 0

    # CHECK
    if not os.path.isfile(args.sums):
        print(f"FAIL start check: no sums file {args.sums}")
        return 1
    try:
        expected = read_sums(args.sums)
    except ValueError as error:
        print(f"FAIL start check: {error}")
        return 1
    for kind in CHECKED:
        if kind not in expected:
            print(f"FAIL start check: no {kind} sum in {args.sums}")
            return 1

    faults = 0
    for kind in CHECKED:
        if found[kind] == expected[kind]:
            print(f"PASS start {kind} {found[kind]}")
        else:
            print(f"FAIL start {kind} {found[kind]}, {args.sums} has {expected[kind]}")
            faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
