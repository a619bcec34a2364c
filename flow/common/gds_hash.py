#!/usr/bin/env python3
# ===========================================================================
# gds_hash.py : SHA-256 of a GDS file without its dates
# ===========================================================================
"""Hash a GDS stream with the dates of its library and structures zeroed."""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)       # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    total = hashlib.sha256()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_hash.py: broken record at byte {position} of {path}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        total.update(record)
        position += length
        if kind == 0x0400:     # ENDLIB
            ended = True
            break
    if not ended:
        sys.exit(f"gds_hash.py: no ENDLIB in {path}")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_hash.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
