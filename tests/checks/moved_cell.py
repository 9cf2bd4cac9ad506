#!/usr/bin/env python3
import sys

import klayout.db as db

source, master, shift_um, output = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# the lowest, then leftmost, placement of the master in the top cell
found = [inst for inst in top.each_inst() if inst.cell.name == master]
if not found:
    sys.exit(f"no {master} in {source}")
inst = min(found, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = inst.dcplx_trans
inst.transform(db.DTrans(float(shift_um), 0.0).to_itype(layout.dbu))
print(f"{master} moved from {before} to {inst.dcplx_trans}")

layout.write(output)
