include = "signoff/spg_engine.limits.toml"
design = "$build/eco/designs/spg_engine_d.json"

patience = 3

[vars]
stage = "final"
build = "build"
tile = "build/spg_tile_b"

# stepping D: the RTL of steppings B to D laid out anew, with stepping B's tile
[files]
synth = "$build/spg_engine_d/synth.v"
def = "$build/spg_engine_d/$stage.def"
gds = "$build/spg_engine_d/final.gds"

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
reason = "each reset is asserted asynchronously, as the interface states, so the synchronizer's output falls at once and the registers behind it take that as a synchronous reset; only its release is synchronized, and every register behind it starts from its reset value; every register of the core reset pipeline takes that fall too, and whichever value each takes at the edge nearest the fall, the units and the tiles are held in reset at the next three edges and released together"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan data, which moves only in shift mode; in the functional mode scan_en holds every scan multiplexer on its functional input"
