#!/usr/bin/env python3
import glob
import json
import sys

tile = ["rtl/spg_pkg.sv"] + sorted(glob.glob("rtl/lib/*.sv")) + sorted(glob.glob("rtl/tile/*.sv"))
top = sorted(glob.glob("rtl/top/*.sv")) + ["rtl/spg_engine.sv"]
bench = sorted(glob.glob("tb/*_pkg.sv")) + sorted(f for f in glob.glob("tb/*.sv") if not f.endswith("_pkg.sv"))

lists = {
    "designs/spg_engine.json": (tile + top, bench),
    "designs/spg_tile.json": (tile, top + bench),
}

# --check only compares, so that CI fails on a list that the sources have left behind
stale = []
for path, (files, bench_files) in lists.items():
    with open(path) as handle:
        design = json.load(handle)
    if design["files"] == files and design["bench"]["files"] == bench_files:
        continue
    stale.append(path)
    design["files"] = files
    design["bench"]["files"] = bench_files
    if "--check" not in sys.argv:
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

if stale and "--check" in sys.argv:
    print("file lists out of date:", " ".join(stale))
    sys.exit(1)
