#!/usr/bin/env python3
"""Write a copy of a GDS stream with one change made in place, for the hand-off comparison's own test.

usage: shifted_point.py SOURCE OUTPUT point|date
  point: the first x coordinate of the first XY record moves by one database unit
  date:  the first BGNSTR record's modification year moves by one (a difference the comparison allows)
"""
import sys

source, output, change = sys.argv[1:]
with open(source, "rb") as stream:
    data = bytearray(stream.read())
wanted = {"point": 0x1003, "date": 0x0502}[change]
offset = 0
while offset + 4 <= len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    kind = int.from_bytes(data[offset + 2:offset + 4], "big")
    if length < 4:
        sys.exit(f"no record of type {wanted:#06x} in {source}")
    if kind == wanted:
        field = offset + 4
        size = 4 if change == "point" else 2
        value = int.from_bytes(data[field:field + size], "big", signed=True) + 1
        data[field:field + size] = value.to_bytes(size, "big", signed=True)
        print(f"{change} changed in the record at byte {offset} of {source}")
        break
    offset += length
else:
    sys.exit(f"no record of type {wanted:#06x} in {source}")
with open(output, "wb") as stream:
    stream.write(data)
