Tile route 1: closing the router, final views and the pin band
==============================================================

The tile was built from clean exports of commit a8da550 (four lanes) and of commit 953e602 (two lanes, the
narrower outline) with ``make ci-flow`` and ``make handoff``: synthesis, placement, clock tree, routing,
fill, the GDS merge and the abstract. Slack is at SS in the ``func`` mode and hold at FF, both on the
router's extraction of the routed wires. SRAM arcs come from typical views derated by 10%, so every figure
that crosses a macro is an estimate.

Router stop
-----------

With the RTL of 02:51 (commit e523552 and RTL edits not yet committed) the router gave up after three
rounds and left 422 violations, 88 of them end-of-line keep-outs on M2 in a spot of lanes logic near
(122, 37) um::

   [WARNING DRT-9910] 422 violations are left after 3 rounds; this call does not close the route.
     31 at ( 122.46 37.44 ) - ( 123.57 38.78 ): more nets than tracks

A second call on the same database closed it in 37 s. The router stops when a round gains nothing, but goes
on with new starts while it has time, so ``detailed_route`` was given a time limit of 1,200 s. Since
f2796d5 the stage routes once with plain options and the hook after detailed routing makes the time-limited
call, because the limit is the router's own option. At a8da550 one call went from 10,055 to 701
violations in six rounds and then to 0 in 63 s, and at 953e602 from 9,467 to 0 in 149 s, most of it spent
on one or two violations that moved from place to place.

Pin access from the top
-----------------------

The abstract had M1 to M6 obstructed over the whole tile with the pins underneath, and the top's router
found no access point on about 4,200 pins. Cutting the obstruction back around each M3 and M5 pin by the
layer's minimum spacing let the router reach every pin, but left 81 shorts on M6 and 34 spacing faults on
M5 in the tile's pin band. The router lands a via on M6 above an M5 pin, inside the tile's M6 obstruction,
and an obstruction counts as wide metal, which needs 72 nm of spacing on M4 to M7 instead of 24 nm. The tile
now keeps its own M4 and M6 wires out of a 0.6 um band along the north edge (``PIN_ACCESS_LAYERS``, a
routing obstruction in the tile floorplan), and the abstract opens that band on M4 and M6 and 72 nm around
every pin on M3 and M5. The routed tile has no M4 or M6 wire in the band, and the top then routed with no
fault at a tile pin.

Global routing now counts every layer at 75% of its tracks. The tile still closes, with 3 (a8da550) and 7
(953e602) gcells over that capacity.

Hold after routing
------------------

Hold repair before detailed routing works on global-route estimates with a 5 ps margin. At 9219791 the
routed tile then missed hold by 1.5 ps at FF on the port inputs ``xbar_rsp_data[*]``, whose input delay
follows the clock arrival at a reference register (125 ps) while their port registers are clocked at
148 ps. A wider margin of 15 ps held +0.5 ps but took 4,303 hold buffers instead of 1,138. The route stage
now repairs hold and setup once more on the extracted wires and routes those changes again (hook
``post_detailed_route``). On the same database that took 16 s and gave +8.6 ps.

Outline at two lanes
--------------------

``LANES`` went from 4 to 2 (commit 7a9450f), and at 8065971 the placed tile filled 55.4% of the 185.2 um
outline, outside the 3% that the layout check allows. Cells, taps and macros then took 14,572 um2, which
needs 23,504 um2 of core at 62%. With the core height of 143.84 um kept, the core is 163.40 um wide (3,026
sites) and the die 165.564 x 146 um.

Spare share after routing
-------------------------

The target check measured 2.96% of the routed cell area in spare groups at a8da550, against at least 3%.
The grid was sized for 10% of growth after the spare stage (11,804 um2 of logic), and routing ended at
13,390 um2, 13% more. The grid is now sized for 20% (``SPARE_GROWTH``, default 1.2).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a8da550
     - 953e602
   * - synthesized cells (registers)
     - 73,275 (15,310)
     - 60,509 (13,684)
   * - outline (um)
     - 185.2 x 146
     - 165.564 x 146
   * - placed standard cells, utilization
     - 80,560, 62.4%
     - 67,039, 62.0%
   * - worst setup slack, placed (ps)
     - +62.4
     - +54.2
   * - worst setup slack, routed (ps)
     - +33.6
     - +24.5
   * - worst hold slack, routed (ps)
     - +5.9
     - +6.4
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - worst setup and hold slack after fill (ps)
     - +33.5, +6.0
     - +24.4, +6.4
   * - standard cells after fill, utilization
     - 87,992, 65.2%
     - 72,206, 64.3%
   * - SLVT share of routed cells
     - 0.3%
     - 0.5%
   * - spare groups, share of routed cell area
     - 130, 2.96%
     - 121, 3.25%
   * - routed netlist against RTL
     - equivalent (27 s)
     - equivalent (19 s)

The GDS holds the tile's cells as instances of the kit's L and SL cell layouts. The fakeram and fakeregfile
macros have no layout in the PDK and stay empty cells. ASAP7's technology LEF has no antenna rules, so the
antenna check reports 0 violations without checking anything. DRC and LVS of sign-off were not run on this
GDS, and the tile's IR drop was not analysed.
