Top placement 1: the engine top with the tiles as macros
=======================================================

This run took the engine top of commit 92f34c0 through synthesis with the tile as a black box, floorplan,
power grid, taps, scan flop swap, spare groups, global placement, scan stitching, timing repair and detailed
placement at the slow corner. The four tiles are placed as macros from the tile's abstract of 02:08 (LEF and
Liberty written from the tile's clock-tree database, outline 185.2 x 146 um). The run was made from a clean
export of the commit with a copy of that abstract::

    make LEVEL=spg_engine LEVEL_DEPS= BLOCK_LEFS=<copy>/spg_tile.lef BLOCK_LIBS_SS=<copy>/spg_tile_SS.lib \
      BLOCK_LIBS_TT=<copy>/spg_tile_TT.lib BLOCK_LIBS_FF=<copy>/spg_tile_FF.lib place images check

It took 2 minutes on 4 threads: synthesis 21 s, floorplan to spares 16 s, global placement 52 s, stitching
2 s, repair 23 s and detailed placement 5 s.

Synthesis
---------

The first synthesis of the top (commit e5c01d2) gave 108,738 cells with 23,788 registers. The RTL has
since moved its wide storage behind clock gates and dropped queue depth, and this run's netlist holds 76,817
cells with 22,922 registers in 12,399 um2 of standard cells. That is still above the 64,000 cells of the
specification's limits. A second run that keeps the units apart gives the cells of each unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - area (um2)
   * - ``write_merge``
     - 24,611
     - 7,809
     - 30
     - 4,082
   * - ``dispatcher``
     - 17,399
     - 5,969
     - 28
     - 2,948
   * - ``xbar``
     - 13,783
     - 3,328
     - 18
     - 2,083
   * - ``fetcher``
     - 9,060
     - 1,731
     - 0
     - 1,250
   * - ``allocator``
     - 7,502
     - 1,615
     - 64
     - 1,064
   * - ``csr``
     - 4,069
     - 1,248
     - 1
     - 612
   * - ``axi_wr``
     - 1,766
     - 688
     - 4
     - 277
   * - ``axi_rd``
     - 920
     - 373
     - 3
     - 155
   * - ``reg_front``
     - 484
     - 158
     - 0
     - 72
   * - ``spg_engine`` (glue)
     - 48
     - 16
     - 0
     - 7
   * - total, units kept apart
     - 79,642
     - 22,935
     - 148
     - 12,550

Outline
-------

The tiles set the width. The abstract's 185.2 um is 185.22 um on the site grid, and four tiles with three
channels of 10.8 um give a core 773.28 um wide and, with a margin of 2.16 um, a die 777.6 um wide. The spine
needs 116.04 um for the bank bus channel (14.04 um), the bank row (84 um) and the north band (18 um). An
outline of 2.2:1 needs a die 353.45 um high, so the spine grows to 203.31 um (753 rows) over the tile's 146.07
um, and the die is 777.6 x 353.7 um (2.198:1). Because the tile is wider than planned, most of that spine is
free.

The tiles step by 195.696 um, a multiple of 0.432 um, so that their ports on M3 and M5 stay on the top's
tracks, which leaves channels of 10.50 um. Each bank pair is centred over its tile (pair centres 94.76,
290.46, 486.15 and 681.85 um) with 30.24 um between the two banks for the crossbar slice. The extent-table
RAMs stand 10.8 um in from the west edge and the write-combining buffers against the east edge, each pair
stacked down from the north edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 777.6 x 353.7 um
   * - core area
     - 270,169 um2
   * - standard cells placed
     - 94,771 (16,080 um2)
   * - taps
     - 20,489 (598 um2)
   * - macros
     - 4 tiles and 12 SRAMs (123,207 um2)
   * - utilization (cells, taps and macros)
     - 51.8%
   * - SLVT cells
     - 7.9%
   * - scan flops
     - 23,172 on chains 16 to 19 (7,697, 7,698, 7,698 on ``clk`` and 79 on ``reg_clk``)
   * - spare cells
     - 2,540 in 127 groups, 2.5% of the placed cell area, no point farther than 35.3 um from a group

Timing
------

Slack is taken at SS with scan flops, 5% derates, 10% on the SRAMs and 27 ps of uncertainty, on placement
estimates with ideal clocks. The tile view's clock tree tables put the tile's registers 232 ps behind its
clock pin, so tile ports are timed from the tile's own registers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -388.8
     - -177,467
   * - repair
     - -28.9
     - -677
   * - detailed placement
     - -35.3
     - -1,063

Of the 76 failing endpoints 74 are in ``u_xbar``: the request from a tile's port reaches the queue counts and
bank addresses of all eight banks in the cycle in which it leaves the tile, after up to 300 um of wire::

    Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_xbar.queue_count[4][2]$_DFF_P_
      -232.35  -232.35   clock network delay (ideal)
       345.40   113.05 v u_tile0/xbar_req_addr[1] (spg_tile)
       ...      (5 repeaters, 20 gates)
        27.37   879.49 ^ _132780_/Y (AO33x2_ASAP7_75t_SL)
                -35.27   slack (VIOLATED)

The layout check passed every rule (macros inside the core in R0 or MY with no cell in their 2.16 um
keep-out, 807 ports on their sides and on M5 and M4, every flop but the four reset synchronizer flops a scan
flop, four chains through all of them, the spare share and reach, connected supplies and signals on M2 to
M7), and so did the checks of the SLVT share, spares, outline aspect and tile channels.

Decisions
---------

Earlier runs of the same flow decided the points below.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - cut the paths from ``rst_n`` and ``reg_rst_n`` through the reset bypass in func, which synthesis merges
       into the logic behind the synchronizers, and hold the resets inactive in shift
     - WNS -9,259 ps on ``reg_rst_n`` to ``reg_ack``
     - -1.7 ps
   * - stitch the top's own chains per clock domain on ports 16 to 19 (the one-domain stitch took port 0,
       whose ``scan_out`` is driven by ``u_tile0``, and deleted the tile)
     - 15 macros placed
     - 16
   * - soft keep-outs at the RAM pins, under the banks and between the tiles
     - detailed placement stops, 9,107 fixed taps and spares under hard blockages
     - legal placement
   * - macros on the M4 pitch and tiles stepped by 0.432 um
     - trial route: no access point on 4,459 tile and SRAM pins
     - every pin reached
   * - abutted RAM stacks
     - spare reach 52.1 um at a 0.2 um sliver between two RAMs
     - 33.6 um

Placement density 0.60 spread the logic over the spine and placed at WNS -43.5 ps. Densities 0.75 and 0.85
both placed at WNS between -11 and -3 ps on later netlists, and global routing of the 0.85 placement needed 14
extra iterations to clear its overflow, so 0.75 was kept.

What was not checked
--------------------

Hold was not timed, since the clock trees are not built, and routing was not part of this run. A trial
detailed route of three iterations on an earlier placement reached every pin, and global routing closed
without overflow. The SRAM views are typical only, so slack through the SRAMs is an estimate. The tile view
comes from the tile's clock-tree database, not from the routed tile. A trial drop analysis on an earlier
placement read 1.19% on VDD with every top strap as a source, which is no sign-off figure. The early
sign-off run on this placement passed its placement, SDC, exception and constraint checks. The clean export
held no tile Liberty at the path that the sign-off configuration names, so paths through the tiles were left
out there. With the tile's view in place, on the working tree at e13a39c, the same checks passed.
