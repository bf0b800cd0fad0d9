#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structure records set to zero."""

import hashlib
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: record of {length} bytes at byte {position} does not fit")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        total.update(record)
        position += length
        if kind == 0x0400:
            break
    return total.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py GDS...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
