Top route 1: the first routed top with its four tiles
=====================================================

The top was built from clean exports of commits a8da550, 8065971 and 953e602 with ``make ci-flow`` and
``make handoff``, on the tile's views from its own routed database (see the record of tile route 1). These
are the first runs in which the top reached detailed routing, fill and a merged GDS. The tiles are timed
through their Liberty views and the SRAMs through typical views derated by 10%, so the top's slack is an
estimate. Flat timing of the routed top with its tiles was not run.

Routing
-------

Three settings were tried on one clock-tree database before the runs:

.. list-table::
   :header-rows: 1

   * - abstract, global route
     - router violations
     - detailed route
   * - pins cut out of the obstruction by the minimum spacing, all tracks counted
     - 14,241, then 16,991 after three rounds, about 5,000 after ten minutes (stopped)
     - over 10 min
   * - the same pins, 75% of the tracks counted
     - 107 after five rounds, 127 left
     - 3 min
   * - pin band open on M4 and M6 (tile route 1), 75% of the tracks counted
     - 1
     - 1 min

With every track counted, global routing packed the channel between the tiles' pins and the B banks (y from
148 to 200 um), and the detailed router left 11,588 shorts on M6 there after its first round. Counting 75% of
the tracks spread those wires, and the detailed router then closed the channel although global routing
reports gcells over that reduced capacity (2,327 to 5,939 of them in the runs below, nearly all in the same
channel). The faults left in the second trial lay in the tiles' pin band, where the router dropped vias to
M6 into the tile's obstruction.

The one violation left in every run is a spacing fault on M4 where the two write-combining RAMs abut::

   violation type: Metal Spacing
       srcs: net:_025303_ inst:u_write_merge.u_value_buffer.u_macro

The wire into ``rd_out[0]`` of the upper RAM, whose lowest pin is 48 nm above its edge, runs within 72 nm of
the obstruction of the RAM below. It needs a gap of two M4 pitches between the stacked RAMs in the top
floorplan, which has not been made yet.

Timing
------

At a8da550 the worst paths left a tile's crossbar request port and ended at the crossbar's queue counters,
tile 3 worst::

   u_tile3/xbar_req_addr[0] (spg_tile)       382.8  769.2 v
   u_xbar.queue_count[3][2]$_DFF_P_/D                1486.2 v
                                                      -68.1   slack (VIOLATED)

Setup was -64.6 ps and hold -1.9 ps after routing, because repair before detailed routing works on
global-route estimates. From 8d3726a the route stage repairs once more on the extracted wires and routes
the changes again. At 8065971 that took the first extraction (setup -15.8 ps, hold +2.9 ps, 4,569 pins over
a slew or load limit) to +1.5 ps and +9.1 ps with 4 pins over a limit, in three rounds and about four
minutes.

From the clock tree on, the flow leaves ``scan_en`` free so that hold repair covers the shift paths. The
top's ``func`` constraints give ``scan_en`` no input delay, so 23,320 scan-enable pins and eight ports
(``axi_rd_rresp[0]``, ``axi_wr_bid[3:0]``, ``axi_wr_bresp[0]``, ``reg_addr[1:0]``) are unconstrained endpoints
after routing. Placement, which keeps the case analysis, has none.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a8da550
     - 8065971
     - 953e602
   * - outline (um)
     - 777.6 x 353.7
     - 777.6 x 353.7
     - 699.0 x 317.8
   * - synthesized cells (registers)
     - 76,579 (22,922)
     - 76,552 (22,962)
     - 72,797 (21,287)
   * - worst setup slack at SS, placed (ps)
     - -40.9
     - +28.9
     - +23.8
   * - worst setup slack at SS, routed (ps)
     - -64.6
     - +1.4
     - +2.2
   * - total negative slack at SS, routed (ps)
     - -6,663
     - 0
     - 0
   * - worst hold slack at FF, routed (ps)
     - -1.9
     - +9.1
     - +9.9
   * - worst setup and hold slack after fill (ps)
     - -64.8, -1.9
     - +1.1, +9.1
     - +1.9, +9.9
   * - standard cells after fill (without taps)
     - 120,420
     - 136,066
     - 122,353
   * - utilization after fill (cells, taps and macros)
     - 52.8%
     - 53.1%
     - 59.8%
   * - SLVT share of routed cells
     - 4.9%
     - 2.3%
     - 2.3%
   * - router violations, unrouted nets
     - 1, 0
     - 1, 0
     - 1, 0
   * - global-route gcells over 75% capacity (sum)
     - 2,327 (3,102)
     - 5,939 (8,567)
     - 4,313 (6,000)
   * - spare share of routed cell area
     - 2.13%
     - 2.00%
     - 1.99%
   * - routed netlist against RTL
     - equivalent
     - equivalent
     - equivalent

The spare groups are sized at the spare stage for the growth after it. At the top the routed logic is 41%
above the logic at that stage, more than the 20% the grid allows for, so the share falls just under the 2%
target until the top's configuration gives ``SPARE_GROWTH`` its own value. The other target checks of the
top pass at 953e602 (outline 2.199:1, tile channels 10.69 um, spare reach 29.1 um, 20 scan chains shift),
except the B latency check, which reports value words out of order and is not a layout matter. The GDS
holds the four tiles as instances of the tile's own GDS, and the SRAMs as empty cells, since the PDK has no
layout for them. Sign-off's DRC, LVS and timing were not run, and the IR drop of the top's grid was not
analysed.
