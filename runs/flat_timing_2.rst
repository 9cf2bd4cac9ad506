Flat timing 2: the routed top and its four routed tiles
=======================================================

Both levels were built at commit 72d3d65 in one build folder, the tile through routing and its views and the
top through routing on those views. Each level's routed DEF was extracted with the platform's rules, and the
top was timed with each tile instance's netlist and parasitics read by path, at SS and FF in the ``func``
mode. SRAM arcs come from typical views, derated by 10%, and are estimates.

.. code-block:: sh

   make BUILD_ROOT=build/b LEVEL=spg_tile gds abstract
   make BUILD_ROOT=build/b LEVEL=spg_engine gds
   make BUILD_ROOT=build/b flat-timing
   make BUILD_ROOT=build/b clock-tree

The extractions took about a minute and each flat session under a minute. The top has 21,474 registers of
``clk`` and each tile 13,924.

Flat slack
----------

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup
     - hold WNS (ps)
     - failing hold
     - tile to top, setup / hold (ps)
     - top to tile, setup / hold (ps)
     - inside a tile, hold (ps)
   * - SS
     - -6.2
     - -6.2
     - 1
     - +20.3
     - 0
     - +22.4 / +52.9
     - +146.1 / +123.8
     - +20.3
   * - FF
     - +215.2
     - 0
     - 0
     - +5.6
     - 0
     - +402.0 / +35.2
     - +485.2 / +48.6
     - +5.6

Every path between a tile and the top holds at both corners, so the misses of the run record Flat timing 1
(-177.6 ps into tile 0's crossbar return, -20.9 ps of hold from a drain port) are gone. The routed top's tree
now reaches the four tiles' clock pins within 28.6 ps of each other at SS (276.2 to 304.8 ps), against 47 to
55 ps on the global-route estimates. The worst crossing is ``u_tile1/u_ports.xbar_req_valid[0]`` into the
crossbar's bank address register, +22.4 ps at SS.

The one failing endpoint lies inside the top: ``axi_wr_bvalid`` into ``u_axi_wr.outstanding[6]``, -6.2 ps at
SS. Its input delay of 360 ps counts from the reference register that the constraints' mean-arrival procedure
picks, here a register of tile 2 clocked at 529.3 ps. The path itself is a ripple of six full-adder carries
and two hold buffers (42 ps). The top's whole sign-off run on the same layout counts the budget from
``u_axi_wr.u_data.spare_data[16]`` at 552.4 ps and misses by 16.9 ps on this endpoint alone (the run record
Sign-off 2). The layout's own sessions count it from 283 ps and report +68 ps on it. With the minimum budget
counted from the same point, hold there looked tighter than sign-off finds it, which is the likely reason for
the two hold buffers (not checked).

Hold inside a tile is 5.6 ps at FF flat and 5.5 ps in the tile's own flow report, so the tile loses nothing
when timed in place.

Clock trees
-----------

From ``make clock-tree`` on the same build. Latency is the arrival at the rising-edge register clock pins;
skew is the largest latency less the smallest; the limit is the port register spread that sign-off holds.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - port registers from mean (ps)
     - limit (ps)
   * - tile
     - ``clk``
     - SS
     - 13,924
     - 205.0
     - 213.5
     - 229.0
     - 24.0
     - 7.2
     - 45
   * - tile
     - ``clk``
     - FF
     - 13,924
     - 121.3
     - 129.4
     - 140.1
     - 18.9
     - 5.7
     - 45
   * - top
     - ``clk``
     - SS
     - 21,474
     - 460.4
     - 497.7
     - 539.2
     - 78.8
     - 37.3
     - 45
   * - top
     - ``clk``
     - FF
     - 21,474
     - 280.1
     - 311.6
     - 343.1
     - 63.0
     - 29.5
     - 45

.. code-block:: text

   Tiles at the top, insertion from the tile's timing view (ps)
     corner     tile  pin arrival  pin slew  insertion min  insertion max  total  from top mean
         SS  u_tile0        276.2      15.2          192.0          229.7  487.0          -10.6
         SS  u_tile1        278.8      20.2          193.5          231.2  491.1           -6.5
         SS  u_tile2        297.2      21.2          193.7          231.4  509.8           12.1
         SS  u_tile3        304.8      16.2          192.3          230.0  516.0           18.3

Not run: flat timing in the ``shift`` mode, and at TT.
