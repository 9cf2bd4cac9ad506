include = "signoff/spg_tile.limits.toml"
design = "$build/eco/designs/spg_tile_b.json"

patience = 3

[vars]
stage = "final"
build = "build"

# the synthesized patched RTL, and the changed tile with its fill
[files]
synth = "$build/spg_tile_b/synth.v"
def = "$build/spg_tile_b/$stage.def"
gds = "$build/spg_tile_b/final.gds"

# a metal-only change on stepping A's final tile
[frozen]
start = "$build/spg_tile/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["spare_issue_0_low", "spare_issue_0_spare_issue_0_cell*", "u_issue_check.request*", "u_issue_check.pipe_differs*",
          "net3570", "_051420_",
          "spare_out[0]", "_030632_", "spare_sparein0_0_low", "spare_spareout0_0_low", "spare_11_0_low",
          "spare_11_0_spare_11_0_cell10_Y", "spare_11_0_spare_11_0_cell11_Y", "spare_11_0_spare_11_0_cell15_Y",
          "spare_11_0_spare_11_0_cell16_Y", "spare_11_1_low", "spare_11_1_spare_11_1_cell10_Y", "spare_11_1_spare_11_1_cell11_Y",
          "spare_11_6_low", "spare_11_6_spare_11_6_cell6_Y",
          "spare_11_0_spare_11_0_cell12_Y", "spare_11_0_spare_11_0_cell13_Y", "spare_11_6_spare_11_6_cell12_Y",
          "spare_sparein0_0_spare_sparein0_0_cell0_QN", "spare_spareout0_0_spare_spareout0_0_cell0_QN"]
reason = "stepping B reconnects spare cells and spare flops with metal and vias above M1 only, so cells, fill, placement, the clock tree and every layer through M1 stay as in stepping A; the excepted nets are the 19 that the arbitration change reroutes (net3570 is the reset copy it takes, _051420_ the fixed-priority grant it leaves) and the 19 of the missing-column flag whose cuts change (_030632_ is the kept missing-column buffer's output, spare_out[0] leaves its tie cell for the second of the port's two inverters, and the rest are the outputs and tie nets of the spare flops and gates that it uses); each listed net gains or loses VIA12 cuts on M1 pins, which the frozen check counts as M1 though the enclosures lie inside the pins, so the M1 of those nets is held by the XOR of make base-layers-check instead"

[[mode]]
name = "func"
sdc = ["constraints/spg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spg_tile_shift.sdc"]

# tile ports have half the period on each side of the pin
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# the rest of the engine around the tile in the bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["spare_in[1]", "test_mode", "xbar_rsp_data"]
reason = "the spare input that stepping B leaves for a later metal-only change (spare_in[0] clears the missing-column flag), the test mode that the tile does not use, and the upper six bits of each 16-bit column index in a column word, which hold no column of a 1,024-column panel"

[[allow]]
what = "constant_output"
names = ["spare_out[1]"]
reason = "the spare output that stepping B leaves tied low (spare_out[0] carries the missing-column flag)"
