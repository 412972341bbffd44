#!/usr/bin/env python3
# ============================================================================
# make_gds.py  A small GDSII stream for the product digest test
# ============================================================================
"""Writes a GDSII stream of one structure with one boundary.

Arguments: output path, a date as year,month,day,hour,minute,second for the
BGNLIB and BGNSTR records, the x of the boundary's first point, and
'noend' to leave out the ENDLIB record.
"""
import struct
import sys


def record(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def ints(*values):
    return struct.pack(f">{len(values)}i", *values)


def main():
    path, date, x = sys.argv[1], [int(v) for v in sys.argv[2].split(",")], int(sys.argv[3])
    end = not (len(sys.argv) > 4 and sys.argv[4] == "noend")
    stamp = shorts(*(date + date))
    stream = record(0x00, 0x02, shorts(600))
    stream += record(0x01, 0x02, stamp)
    stream += record(0x02, 0x06, b"CASE")
    stream += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54"))
    stream += record(0x05, 0x02, stamp)
    stream += record(0x06, 0x06, b"TOP\0")
    stream += record(0x08, 0x00)
    stream += record(0x0D, 0x02, shorts(1))
    stream += record(0x0E, 0x02, shorts(0))
    stream += record(0x10, 0x03, ints(x, 0, x + 10, 0, x + 10, 10, x, 10, x, 0))
    stream += record(0x11, 0x00)
    stream += record(0x07, 0x00)
    if end:
        stream += record(0x04, 0x00)
    with open(path, "wb") as handle:
        handle.write(stream)


if __name__ == "__main__":
    main()
