#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
moved = None
in_clock = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        text = line.strip()
        if moved is None:
            if text.startswith("- "):
                in_clock = "+ USE CLOCK" in text
            if in_clock and text.startswith("+ ROUTED"):
                match = re.search(r"\( (\d+) (\d+) \)", line)
                if match:
                    x, y = match.groups()
                    line = line[:match.start()] + f"( {x} {int(y) + 1} )" + line[match.end():]
                    moved = text
        out.write(line)
if moved is None:
    raise SystemExit(f"{source}: no routed clock net")
print(f"moved: {moved}")
