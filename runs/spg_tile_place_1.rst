Tile placement 1: outline from the first synthesis
==================================================

This run took the first complete tile RTL (commit 2d1e3e7) through synthesis, floorplan, power grid, taps,
scan flop swap, spare groups, global placement, timing repair and detailed placement at the slow corner. It
was made twice, with the planned first outline of the flow (commit 7bd0ce9, 180 x 146 um) and with the
outline redone from this synthesis (commit 4644996, 169.6 x 146 um). The second outline was kept.

Synthesis
---------

The flat netlist holds 64,392 cells, 13,485 of them registers, in 13,066 um2 with the ten macros
(9,415 um2 of standard cells). A second run that keeps the units apart gives the cells of each unit.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
     - area (um2)
   * - ``spg_lane``
     - 4
     - 15,800
     - 2,288
     - 2,165
   * - ``spg_rank``
     - 1
     - 18,890
     - 4,199
     - 2,753
   * - ``spg_symbolic``
     - 1
     - 10,158
     - 1,458
     - 1,493
   * - ``spg_b_request``
     - 1
     - 9,262
     - 2,418
     - 1,327
   * - ``spg_drain``
     - 1
     - 6,742
     - 2,005
     - 1,109
   * - ``spg_a_queue``
     - 1
     - 1,956
     - 511
     - 282
   * - ``spg_tile_ports``
     - 1
     - 1,243
     - 594
     - 204
   * - ``spg_issue_check``
     - 1
     - 1,211
     - 52
     - 136
   * - ``spg_row_buffers``
     - 1
     - 492
     - 8
     - 49
   * - ``spg_tile`` (glue)
     - 1
     - 15
     - 0
     - 1
   * - total, units kept apart
     -
     - 65,769
     - 13,533
     - 9,519

Outline
-------

The row-buffer banks fix the height. Four banks stacked on a row grid take 4 x 33.75 um, and the band of
port registers above them leaves the die 146 um high with a core of 143.64 um. The width follows from the
first placement at 180 um, where standard cells, taps and macros took 14,905 um2. At 62% that needs
24,040 um2 of core, so the core is 167.4 um wide and the die 169.6 um with a margin of 1.08 um.

.. list-table::
   :header-rows: 1

   * - figure
     - 180 x 146 um
     - 169.6 x 146 um
   * - core area (um2)
     - 25,542
     - 24,045
   * - standard cells placed
     - 70,790
     - 71,537
   * - utilization (cells, taps and macros)
     - 58.4%
     - 62.5%
   * - worst setup slack at SS (ps)
     - +60.5
     - +38.8
   * - total negative slack (ps)
     - 0
     - 0
   * - SLVT cells
     - 4.4%
     - 1.5%

Timing
------

Slack is taken at SS with scan flops, clock gates, 5% derates, 10% on the SRAMs and 27 ps of
uncertainty, on placement estimates with an ideal clock. The worst path of the kept outline lies inside the
lane adder and meets the period, so no path was reported against the RTL.

::

    Startpoint: g_lane[0].u_lane.u_fadd.total_a3[27]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_fadd.s[7]$_DFF_P_
         74.2   74.2 ^ g_lane[0].u_lane.u_fadd.total_a3[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         ...    (19 gates)
         60.0  803.0 v _110971_/Y (AO33x2_ASAP7_75t_L)
        -27.0  873.0   clock uncertainty
        -24.0  849.0   library setup time
                45.9   slack (MET)

The layout check passed on the kept outline: ten macros in R0 or MY with no cell in their 2 um keep-out,
610 ports on the north edge on M3 and M5, every flop a scan flop, spare cells at 3.20% of the cell area in
115 groups with no point of the core farther than 12.9 um from one, and signals on M2 to M6.

What was not checked
--------------------

The scan chains were not stitched in this run. The clock tree and routing were not part of it. The SRAM
views are typical only, so the slack of paths through the macros is an estimate. The early sign-off run
passed its lock, placement, exceptions, constrained and SDC checks on the placed DEF, with a stand-in design
description, because the tile's own was not yet written. The RTL has grown since this synthesis, and the
outline is checked again on the frozen RTL.
