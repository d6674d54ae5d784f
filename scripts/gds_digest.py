#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures set
to zero, so that two writes of the same layout give the same digest.

python3 scripts/gds_digest.py FILE...
"""

import hashlib
import struct
import sys

# record types that carry twelve date words
DATED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            sys.exit(f"gds_digest: {path}: record of length {length} at byte {at}")
        if kind in DATED:
            data[at + 4:at + length] = bytes(length - 4)
        if kind == 0x0400:
            break
        at += length
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)[:16]} {path}")
