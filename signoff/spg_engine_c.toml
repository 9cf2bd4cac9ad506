include = "signoff/spg_engine.limits.toml"
design = "$build/eco/designs/spg_engine_c.json"

patience = 3

[vars]
stage = "final"
build = "build"
tile = "build/spg_tile_b"

# the synthesized RTL with both steppings' patches, and the changed top with its fill
[files]
synth = "$build/spg_engine_c/synth.v"
def = "$build/spg_engine_c/$stage.def"
gds = "$build/spg_engine_c/final.gds"

# a metal-only change on stepping B's final top
[frozen]
start = "$build/spg_engine_b/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["_020568_", "_024491_", "_024492_", "_036208_", "net9246", "spare_10_11_low",
          "spare_10_11_spare_10_11_cell13_Y", "spare_11_11_low", "spare_11_11_spare_11_11_cell12_Y",
          "spare_11_11_spare_11_11_cell16_Y", "spare_11_13_low", "spare_11_13_spare_11_13_cell12_Y",
          "spare_11_13_spare_11_13_cell16_Y", "spare_11_9_low", "spare_11_9_spare_11_9_cell12_Y",
          "spare_11_9_spare_11_9_cell4_Y"]
reason = "stepping C reconnects spare cells with metal and vias above M1 only, so cells, fill, placement, the clock tree and every layer through M1 stay as in stepping B; the excepted nets are the 16 nets that the short-reset change reroutes (the synchronizer output both ways and its buffered copy, reset_stage's input to the pipeline, csr_rst_n's inverted output, and the tie, output and repeater nets of the spares that it uses), whose VIA12 cuts on M1 pins the frozen check finds changed; the M1 of those nets is held by the XOR of make base-layers-check instead"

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

[[allow]]
what = "constant_output"
names = ["axi_rd_arburst", "axi_rd_arsize", "axi_rd_arlen", "axi_wr_awburst", "axi_wr_awsize", "axi_wr_awlen"]
reason = "every burst is INCR of 32-byte beats and at most 16 beats long, so the burst type, the size and the upper four bits of the length never change"

[[allow]]
what = "unread_input"
names = ["axi_rd_rresp", "axi_wr_bresp", "axi_wr_bid", "reg_addr"]
reason = "only bit 1 of a response marks an error, write responses are not told apart by ID, and the register address is of 32-bit words, so its two low bits are ignored"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.core_ack", "u_reg_front.hold_req"]
reason = "the four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_we", "u_reg_front.hold_wdata", "u_reg_front.hold_index", "u_reg_front.core_rdata"]
reason = "direction, address, write data and read data are held by the handshake while the other side samples them on its synchronized request or acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
modes = ["func"]
reason = "the register port reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously, as the interface states, so the synchronizer's output falls at once and the registers behind it take that as a synchronous reset; only its release is synchronized, and every register behind it starts from its reset value; in stepping C every register of the core reset pipeline takes that fall too, and whichever value each takes at the edge nearest the fall, the units and the tiles are held in reset at the next three edges and released together"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan data, which moves only in shift mode; in the functional mode scan_en holds every scan multiplexer on its functional input"
