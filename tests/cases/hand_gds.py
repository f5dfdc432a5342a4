#!/usr/bin/env python3
"""Writes the small GDS of the hand-off and mask comparison cases, record by record."""

import argparse
import struct

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x0002, 0x0102, 0x0206, 0x0305, 0x0400
BGNSTR, STRNAME, ENDSTR = 0x0502, 0x0606, 0x0700
BOUNDARY, LAYER, DATATYPE, XY, ENDEL = 0x0800, 0x0D02, 0x0E02, 0x1003, 0x1100

# Two boxes on M1 (19/0) and one on M2 (20/0), in nm
BOXES = [(19, 0, (0, 0, 1000, 72)), (19, 0, (0, 216, 1000, 288)), (20, 0, (108, 0, 180, 1000))]


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def real8(value):
    """GDS eight-byte real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    if value == 0:
        return bytes(8)
    exponent = 64
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    while value >= 1:
        value /= 16
        exponent += 1
    return bytes([exponent]) + round(value * (1 << 56)).to_bytes(7, "big")


def text(string):
    data = string.encode()
    return data + b"\0" * (len(data) % 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--date", type=int, nargs=6, default=[2026, 12, 1, 9, 0, 0],
                        metavar=("YEAR", "MONTH", "DAY", "HOUR", "MINUTE", "SECOND"))
    parser.add_argument("--shift", type=int, default=0, help="moves the second M1 box up by this many nm")
    parser.add_argument("--cut", type=int, default=0, help="leaves this many bytes off the end")
    arguments = parser.parse_args()

    dates = struct.pack(">12h", *(arguments.date * 2))
    stream = [record(HEADER, struct.pack(">h", 600)), record(BGNLIB, dates), record(LIBNAME, text("view_block")),
              record(UNITS, real8(1e-3) + real8(1e-9)), record(BGNSTR, dates), record(STRNAME, text("view_block"))]
    for index, (layer, datatype, (x0, y0, x1, y1)) in enumerate(BOXES):
        if index == 1:
            y0 += arguments.shift
            y1 += arguments.shift
        corners = [x0, y0, x1, y0, x1, y1, x0, y1, x0, y0]
        stream += [record(BOUNDARY), record(LAYER, struct.pack(">h", layer)),
                   record(DATATYPE, struct.pack(">h", datatype)), record(XY, struct.pack(">10i", *corners)),
                   record(ENDEL)]
    stream += [record(ENDSTR), record(ENDLIB)]
    data = b"".join(stream)
    with open(arguments.out, "wb") as handle:
        handle.write(data[:len(data) - arguments.cut])


if __name__ == "__main__":
    main()
