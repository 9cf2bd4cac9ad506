include = "signoff/spg_engine.limits.toml"
design = "$build/eco/designs/spg_engine_b.json"

patience = 3

[vars]
stage = "final"
build = "build"
tile = "build/spg_tile_b"

# the synthesized patched RTL, and the changed top with its fill
[files]
synth = "$build/spg_engine_b/synth.v"
def = "$build/spg_engine_b/$stage.def"
gds = "$build/spg_engine_b/final.gds"

# a metal-only change on stepping A's final top
[frozen]
start = "$build/spg_engine/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["_020429_", "_025712_", "_025714_", "_028190_", "_028191_", "_028192_", "_038408_", "_038589_",
          "_064279_", "_064291_", "_064300_", "_064312_", "net25867", "net25883", "net25884", "net26018",
          "net40936", "spare_10_10_low", "spare_10_10_spare_10_10_cell12_Y",
          "spare_10_10_spare_10_10_cell13_Y", "spare_10_10_spare_10_10_cell15_Y",
          "spare_10_10_spare_10_10_cell16_Y", "spare_10_10_spare_10_10_cell17_QN",
          "spare_10_10_spare_10_10_cell3_Y", "spare_10_10_spare_10_10_cell6_Y",
          "spare_10_10_spare_10_10_cell7_Y", "spare_10_11_low", "spare_10_11_spare_10_11_cell0_Y",
          "spare_10_11_spare_10_11_cell12_Y", "spare_10_11_spare_10_11_cell14_Y",
          "spare_10_11_spare_10_11_cell15_Y", "spare_10_11_spare_10_11_cell16_Y",
          "spare_10_11_spare_10_11_cell17_QN", "spare_10_11_spare_10_11_cell18_QN",
          "spare_10_11_spare_10_11_cell1_Y", "spare_10_11_spare_10_11_cell3_Y",
          "spare_10_11_spare_10_11_cell4_Y", "spare_10_11_spare_10_11_cell5_Y",
          "spare_10_11_spare_10_11_cell6_Y", "spare_10_11_spare_10_11_cell7_Y",
          "spare_5_19_spare_5_19_cell17_QN", "spare_6_12_low", "spare_6_12_spare_6_12_cell12_Y",
          "spare_6_16_low", "spare_6_16_spare_6_16_cell12_Y", "spare_6_22_low",
          "spare_6_22_spare_6_22_cell12_Y", "spare_6_22_spare_6_22_cell17_QN", "spare_6_3_low",
          "spare_6_3_spare_6_3_cell12_Y", "spare_6_3_spare_6_3_cell17_QN", "spare_6_7_low",
          "spare_6_7_spare_6_7_cell12_Y", "spare_6_9_low", "spare_7_13_low", "spare_7_13_spare_7_13_cell14_Y",
          "spare_7_13_spare_7_13_cell17_QN", "spare_7_14_low", "spare_7_14_spare_7_14_cell14_Y",
          "spare_7_19_low", "spare_7_19_spare_7_19_cell13_Y", "spare_7_3_low", "spare_7_3_spare_7_3_cell14_Y",
          "spare_7_5_low", "spare_7_5_spare_7_5_cell14_Y", "spare_7_7_low", "spare_7_7_spare_7_7_cell12_Y",
          "spare_7_7_spare_7_7_cell18_QN", "spare_7_9_spare_7_9_cell14_Y", "spare_7_9_spare_7_9_cell17_QN",
          "spare_8_12_low", "spare_8_12_spare_8_12_cell12_Y", "spare_8_12_spare_8_12_cell18_QN",
          "spare_8_14_low", "spare_8_14_spare_8_14_cell14_Y", "spare_8_16_low",
          "spare_8_16_spare_8_16_cell12_Y", "spare_8_16_spare_8_16_cell13_Y",
          "spare_8_16_spare_8_16_cell18_QN", "spare_8_5_spare_8_5_cell14_Y", "spare_8_9_low",
          "spare_8_9_spare_8_9_cell12_Y", "spare_8_9_spare_8_9_cell14_Y", "spare_8_9_spare_8_9_cell17_QN",
          "spare_9_11_low", "spare_9_11_spare_9_11_cell12_Y", "spare_9_11_spare_9_11_cell14_Y",
          "spare_9_12_low", "spare_9_12_spare_9_12_cell12_Y", "spare_9_12_spare_9_12_cell14_Y",
          "spare_9_14_low", "spare_9_14_spare_9_14_cell14_Y", "spare_9_8_spare_9_8_cell12_Y", "spare_9_9_low",
          "spare_9_9_spare_9_9_cell12_Y"]
reason = "stepping B reconnects spare cells and spare flops with metal and vias above M1 only, so cells, fill, placement, the clock tree and every layer through M1 stay as in stepping A; the excepted nets are the 95 nets whose VIA12 cuts on M1 pins the frozen check finds changed, all of them among the 117 nets that the flag change reroutes (the decode, strobe, reset and write data nets that it taps, the old D nets of read data bits 3:0, the tie nets of the tiles' spare_in[0], and the outputs and tie nets of the spare cells and repeater inverters that it uses); scripts/m1_cut_changes.py lists 105 from the two final DEF files, and the frozen check takes ten of them as unchanged (its listed item fails with them in); it counts those cuts as M1 though the enclosures lie inside the pins, so the M1 of those nets is held by the XOR of make base-layers-check instead"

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
reason = "each reset is asserted asynchronously, as the interface states, so the synchronizer's output falls at once and the registers behind it take that as a synchronous reset; only its release is synchronized, and every register behind it starts from its reset value"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan data, which moves only in shift mode; in the functional mode scan_en holds every scan multiplexer on its functional input"
