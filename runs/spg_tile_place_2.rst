Tile placement 2: wider outline, macro pin alignment and unit fences
====================================================================

This run took the tile of commit 99726be through synthesis, floorplan, power grid, taps, scan flop swap,
spare groups, global placement, scan stitching, timing repair and detailed placement, and on through the
clock tree and routing so that the floorplan could be judged by the router. It decided three changes of the
floorplan.

Outline
-------

The tile RTL grew after the first synthesis, from 64,392 to 73,742 cells (15,299 registers, 14,301 um2 with
the macros). On the 169.6 um outline of the first run the placed tile reached 67.8%, outside the 3% that
the layout check allows. Cells, taps and macros then took 16,298 um2, which needs 26,287 um2 of core at
62%, so the core was widened to 183.0 um and the die to 185.2 x 146 um. The height stays set by the four
stacked banks.

Macro pins
----------

After the widening the router left 2,237 faults, 1,464 of them on M4 along the pin column of the east
banks (end-of-line, spacing and corner spacing against the macro's own M4 straps). The pins of
``fakeregfile_128x64`` and ``fakeram_256x64`` are 24 nm squares on M4, 12 nm from the macro edge, under an
M3 obstruction, so they can only be reached on M4 or by a via to M5. Where an M5 track falls on the pin or
on its inner edge the router drops the via into the pin, within spacing of the straps. The macros are now
placed so that the pin column lies halfway between two M5 tracks and every pin on an M4 track. Putting the
pins on the tracks instead made it worse (5,361 faults on both columns).

Unit fences
-----------

Fences that held the registers of the symbolic unit between the queue RAMs and of the drain in the south
centre did not change the slack, but left 1,213 router faults in the rows above the drain fence, where the
drain's logic gathered at the fence edge. Only the registers keep their unit's name in the flat netlist, so
a fence cannot hold a whole unit. These two fences were removed. The port registers keep their band along
the north edge (546 registers in a band of 2.2 um), and the issue check keeps its fence with the spare group
inside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - aligned pins, unit fences
     - aligned pins, no unit fences (kept)
   * - worst setup slack at SS, placed (ps)
     - +46.2
     - +41.4
   * - worst setup slack at SS, routed and extracted (ps)
     - +18.6
     - +27.4
   * - worst hold slack, routed (ps)
     - +7.8
     - +6.5
   * - router faults
     - 1,213
     - 0

The kept run places 80,590 standard cells in 12,610 um2, with 3,202 taps, at 62.2% utilization. SLVT cells
are 0.7% of the cells. Total negative slack is 0 at every stage. The clock tree has 234 to 254 ps of
insertion delay and 20 ps of skew. The layout check passed: ten macros in R0 or MY, 608 ports on the north
edge on M3 and M5, 15,555 scan flops in four chains from ``scan_in`` to ``scan_out``, spare cells at 3.25%
of the cell area in 130 groups with no point of the core farther than 17.4 um from one, every supply pin
connected, and signals on M2 to M6. The worst routed path lies inside the lane adder::

    Startpoint: g_lane[0].u_lane.u_fadd.distance_a2[3]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_fadd.total_a3[27]$_DFF_P_
                            1052.3   data arrival time
                      -27.0 1079.3   clock uncertainty
                      -16.1 1079.7   library setup time
                              27.4   slack (MET)

What was not checked
--------------------

Timing in the flow is read in the functional mode alone. From the clock tree on the flow leaves scan enable
free, so hold repair covers the shift paths, but the shift mode and the fast corner for setup were not
timed on their own. The routed slack comes from the router's own extraction, not sign-off's. The SRAM views
are typical only, so paths through the macros are estimates. The power grid and static IR drop were not
analysed.
