#!/usr/bin/env python3
import json
import sys

source, tree, output = sys.argv[1:4]
more_runs = sys.argv[4:]
with open(source) as handle:
    design = json.load(handle)

# sources, bench and cases come from the patched copy of the tree
design["files"] = [f"{tree}/{path}" for path in design["files"]]
design["inc"] = [f"{tree}/{path}" for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{tree}/{path}" for path in design["bench"].get(key, [])]

# the flag's directed run, which reads TILE_FLAGS as stepping B defines it
design["bench"]["plusargs"].append("+test=column_flag +stepping=b")
# a later stepping's own runs; OLD=NEW takes the place of a run, since sign-off takes at most 12
for run in more_runs:
    if "=" in run.split("+test=", 1)[-1]:
        old, new = run.rsplit("=", 1)
        plusargs = design["bench"]["plusargs"]
        if old not in plusargs:
            sys.exit(f"no run {old} to replace")
        plusargs[plusargs.index(old)] = f"+test={new}"
    else:
        design["bench"]["plusargs"].append(run)

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
