kind = "block"
kit = "asap7"
cells = 144000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x64 = 2.5

# the outline at RTL freeze: 62% utilization of the tile
[[goal]]
figure = "die_area_um2"
max = 24200
