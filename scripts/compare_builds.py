#!/usr/bin/env python3
"""Compare the stage results of two build folders byte for byte.

Dates that the writers stamp into a file (GDS library and structure dates,
the SPEF *DATE line, a Liberty date attribute) are blanked before hashing and
counted in the report; every other byte counts.
"""
import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

PATTERNS = (
    "sme_partition/results/**/*.odb",
    "sme_partition/results/**/*.gds",
    "sme_partition/results/**/*.v",
    "sme_partition/results/**/*.spef",
    "sme_partition/results/**/*.sdc",
    "sme_partition/views*/*.lib",
    "sme_partition/views*/*.lef",
    "sme/results/**/*.odb",
    "sme/results/**/*.gds",
    "sme/results/**/*.v",
    "sme/results/**/*.spef",
    "sme/results/**/*.sdc",
)
GDS_DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_bytes(data):
    out = bytearray()
    dates = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("truncated GDS record")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"bad GDS record length {length} at {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
            dates += 1
        out += record
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    return bytes(out), dates


def normalized(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_bytes(data)
    if path.suffix == ".spef":
        return re.subn(rb'^\*DATE .*$', b'*DATE', data, count=1, flags=re.M)
    if path.suffix == ".lib":
        return re.subn(rb'^(\s*date\s*:).*$', rb'\1', data, count=1, flags=re.M)
    return data, 0


def digests(root):
    found = {}
    for pattern in PATTERNS:
        for path in sorted(root.glob(pattern)):
            if path.is_file():
                data, dates = normalized(path)
                found[str(path.relative_to(root))] = (hashlib.sha256(data).hexdigest(), dates)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()

    first = digests(arguments.first)
    second = digests(arguments.second)
    if not first or not second:
        print("compare: no stage results found in", arguments.first if not first else arguments.second)
        return 1
    failed = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            print(f"ONLY  {name} (in {'first' if name in first else 'second'} only)")
            failed += 1
            continue
        (one, dates_one), (two, dates_two) = first[name], second[name]
        dates = f"  ({dates_one} dates blanked)" if dates_one or dates_two else ""
        if one == two:
            print(f"SAME  {one[:8]}  {name}{dates}")
        else:
            print(f"DIFF  {one[:8]} {two[:8]}  {name}{dates}")
            failed += 1
    print(f"compare: {len(set(first) | set(second))} files, {failed} differ or are missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
