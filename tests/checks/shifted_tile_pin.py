#!/usr/bin/env python3
"""Write a copy of a tile abstract whose third VDD pin shape stands one database unit (1 nm) higher, for the
test of the top's grid script.

usage: shifted_tile_pin.py SOURCE OUTPUT
"""
import re
import sys

source, output = sys.argv[1:]
lines = open(source).read().split("\n")
in_vdd = False
shapes = 0
for number, line in enumerate(lines):
    if re.match(r"\s*PIN VDD\s*$", line):
        in_vdd = True
    elif re.match(r"\s*END VDD\s*$", line):
        in_vdd = False
    elif in_vdd and line.strip().startswith("RECT"):
        shapes += 1
        if shapes == 3:
            x1, y1, x2, y2 = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line).groups()
            lines[number] = f"        RECT  {x1} {float(y1) + 0.001:.3f} {x2} {float(y2) + 0.001:.3f} ;"
            print(f"VDD shape 3 of {source} moved from y {y1} to {float(y1) + 0.001:.3f}")
            break
else:
    sys.exit(f"no third VDD shape in {source}")
open(output, "w").write("\n".join(lines))
