#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_digest.py : SHA-256 of a GDS with its dates cleared
# -----------------------------------------------------------------------------
"""Print the SHA-256 of a GDS stream whose BGNLIB and BGNSTR dates are set
to zero, so that two writes of the same layout give the same digest."""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)   # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        records += 1
        position += length
        if kind == 0x0400:   # ENDLIB
            break
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), records


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py LAYOUT.gds")
    value, records = digest(sys.argv[1])
    print(f"{value}  {sys.argv[1].rsplit('/', 1)[-1]}")


if __name__ == "__main__":
    main()
