import argparse
import hashlib
import struct
import sys

# GDS records that carry the date and time of writing
DATED_RECORDS = {0x0102, 0x0502}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    expected = {}
    for line in open(args.sums):
        if line.strip() and not line.startswith("#"):
            value, kind = line.split()[:2]
            expected[kind] = value
    for kind in ("def", "gds-content"):
        if kind not in expected:
            print(f"FAIL start check: no {kind} sum in {args.sums}")
            return 1

    found = {"def": file_hash(args.def_file), "gds-content": gds_content_hash(args.gds)}
    faults = 0
    for kind, value in found.items():
        if value == expected[kind]:
            print(f"PASS start {kind} {value}")
        else:
            print(f"FAIL start {kind} {value}, release 1.1 has {expected[kind]}")
            faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
