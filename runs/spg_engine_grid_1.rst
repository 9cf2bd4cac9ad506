Top grid over the tiles 1: the tiles' current into the top's M9
==================================================================

Release 1.0 failed sign-off's static drop at the top alone, 4.88% on VDD and 4.96% on VSS against 2.0%, at
each tile's supply terminal (run record Release 1). Sign-off draws a tile's whole current there, and the
current meets the top's grid at the centre of each of the tile's 27 M6 pin shapes a net. With the top's
M7 straps 10.8 um apart for each net, that centre lay 4.0 and 6.8 um of 0.288 um M6 from the nearest V6,
and the M6 alone took 22 of the 33 mV (run record Top IR drop 1).

The grid over the tiles is now derived in the plan (Okushiri-SPG plan, Power grid and IR drop). Over each
tile the top stands a VDD and a VSS strap on M7 0.308 um either side of the pins' centre and repeats that
pair every 5.508 um, lays an M8 row 0.08 um outside each pin of every pin pair, and runs an M9 pair over
each M7 pair, so that V6, V7 and V8 stand one above the other. The pair pitch is 1/32 of the tile pitch of
176.256 um, so the spine's M9, which carries the supply pins, takes the same pitch and lines up with
every tile. The spine keeps its M5 to M8 straps. ``flow/spg_engine/pdn.tcl`` derives the offsets from the
tile's pin shapes and placement and stops if a tile is off that pitch or not placed R0.

Candidates
----------

Each candidate was built on the routed top of the release grid by ``scripts/grid_trial.tcl``, which takes
the supply wiring and pins off and runs the grid generator with the candidate's settings. The release
grid built that way equals the flow's shape for shape. The solver is the project's own (``make ir-own``,
the open solver with sign-off's layer and cut resistances and sources), and the top's cells take the power
of sign-off's run of the release top. In the scratch runs marked "tiles only" each tile took 100.79 mW at
its pins and every other instance none.

.. list-table::
   :header-rows: 1

   * - grid
     - what changed
     - terminal case, VDD / VSS
     - instances case, VDD / VSS
     - outcome
   * - release (g0)
     - M7 0.544 um every 10.8 um a net, M8 and M9 1.6 um every 21.6 um
     - 4.879% / 4.961% (tiles only: 4.87% / 4.95% at u_tile0)
     - 4.538% / 3.939%
     - fails 2.0% in both cases
   * - g1
     - M7, M8 and M9 straps in a grid of the tile instance
     - not solved
     - not solved
     - the grid generator cut the spine's straps over the tiles, and the tiles' own M9, which cannot be a
       supply pin, was left joined to nothing
   * - g2
     - M7 pairs every 5.508 um and M8 rows in the tile's grid, the spine's M9 as 0.48 um pairs every
       5.508 um
     - 0.859% / 0.858% at u_tile0 (tiles only: 0.86% at every terminal)
     - 0.815% / 0.811%, and 1.493% with the tile's own drop
     - passes, but the M9 pairs stood 1.146 um east of the M7 pairs, and 2.9 mV was lost in the M8 rows
       between them
   * - g3 (chosen)
     - g2 with the M9 pairs over the M7 pairs
     - 0.538% / 0.529%; 0.529% at every terminal (tiles only: 0.53%)
     - 0.687% / 0.691%, and 1.369% with the tile's own drop
     - passes both cases

The figures of g0 and g2 are from the release layout with the candidate grid, and those of g3 from its own
layout (the flow rebuilt with the grid of g3, the layout of the whole runs of Sign-off 7), with the power
of sign-off's run of that layout. Sign-off's whole run of the new top gives 0.530% at every tile's
terminal on both rails, the own terminal case 0.529%. Both solvers join each pin's centre to the V6 node
0.308 um away and so leave out the M6 piece of the plan's stack. With it the terminal would read about
5.7 mV, or 0.8% (design review G1). The worst point of the terminal case on VDD is the
spine's clock buffer ``clkbuf_3_0_0_clk`` (295.92, 193.05), not a tile. In the instances case the worst
point is the east or west end of a tile's pins, which run 4.9 um past the last M7 pair, where the row
buffers put most of the tile's current.

Sign-off's check of the top's own cells, with the tiles unloaded (``--only power,ir``; a top draws a tile's
power only from a whole run of the tile), fell from 0.731% / 0.733% on the release grid to 0.538% /
0.490%. The denser M9 of the spine shortens the way from the write-combining RAMs in the east, the worst
point before, to the nearest supply pin.

Current over the tiles
----------------------

Worst current of each layer over the tiles, a micron of strap width or a cut (``make ir-own``). M9 shows
none, since all of it is a source. ASAP7's technology LEF states no current limit for any metal or cut,
and the plan assumes none.

.. list-table::
   :header-rows: 1

   * - layer
     - release, terminal
     - g3, terminal
     - g3, instances
   * - M6 (0.288 um)
     - 17.5 / 22.1 mA/um
     - 1.56 / 1.64 mA/um
     - 4.37 / 4.37 mA/um
   * - V6
     - 0.439 / 0.201 mA a cut
     - 0.159 / 0.159 mA a cut
     - 0.051 / 0.051 mA a cut
   * - M7 (0.544 um)
     - 5.86 / 11.7 mA/um
     - 0.00 / 0.00 mA/um
     - 0.28 / 0.30 mA/um
   * - V7
     - 0.035 / 0.025 mA a cut
     - 0.106 / 0.106 mA a cut
     - 0.034 / 0.034 mA a cut
   * - M8 (release 1.6 um, g3 0.48 um)
     - 7.61 / 7.54 mA/um
     - 0.58 / 0.60 mA/um
     - 0.21 / 0.21 mA/um
   * - V8
     - 0.0084 / 0.0084 mA a cut
     - 0.243 / 0.243 mA a cut
     - 0.082 / 0.085 mA a cut

In the terminal case the whole of a pin centre's current rises through one stack, so V8, with 16 cuts
under a 0.48 um row, carries the most a cut.

What the top's routing gives up
-------------------------------

Over a tile the pairs block 616 of the 2,587 M7 tracks (23.8%), where the spine's straps blocked 360
(13.9%), counting a track as blocked where a 0.032 um wire would come within 0.072 um of a strap. The top
routes on M7 over the tiles only along their north edge: 3.66 mm of its 160.7 mm of M7 wire touched a tile
on the release grid, and 3.26 mm of 161.3 mm on g3. M8 and M9 carry no signal. The flow's route of the
rebuilt top ends with no router violation, global routing leaves no edge short of tracks (2,603 tracks
over the adjusted capacity on 2,511 edges, all with free tracks), and setup and hold at the route stage
are +5.53 ps and +9.49 ps, the same as on the release grid.

Stepping B
----------

Stepping B was made again by its change script on the new stepping A. Its first repeater of
``flag_spine_n2`` in the group ``spare_6_16`` sent the net west across the clock wires near (406, 175),
and the router moved the clock nets ``clknet_9_8__f_clk`` and ``clknet_leaf_26_clk`` there by up to 48 nm.
A second repeater in ``spare_6_14`` instead moved four. With the first repeater north of the flop
(``spare_8_16_cell13``) and the second in ``spare_7_14``, no clock wire moves (``make clock-wires-check``:
1716 clock nets compared, 0 differ), nothing through M1 changes (``make base-layers-check``), the changed
top is equivalent to the patched RTL, and the flag and clear paths meet their budgets. The frozen
exceptions are the 95 nets whose V1 cuts sign-off's frozen check finds changed. ``make m1-cut-changes``
lists 105, and the check takes ten of them as unchanged.
