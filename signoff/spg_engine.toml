include = "signoff/spg_engine.limits.toml"
design = "designs/spg_engine.json"

patience = 3

[vars]
stage = "final"
build = "build"
tile = "build/spg_tile"

[files]
synth = "$build/spg_engine/synth.v"
def = "$build/spg_engine/$stage.def"
gds = "$build/spg_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spg_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spg_engine_shift.sdc"]

# scan data moves only in shift; in func the scan ports keep the budget of the other ports that face the chip
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "spg_tile"
lef = "$tile/abstract/spg_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/abstract/spg_tile_SS.lib", typical = "$tile/abstract/spg_tile_TT.lib", fast = "$tile/abstract/spg_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
