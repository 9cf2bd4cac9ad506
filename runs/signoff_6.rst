Sign-off 6: both steppings of both levels at one commit
=======================================================

Stepping A and stepping B of both levels were judged by whole sign-off runs of commit 4f2fc41, with sign-off
1.6d and ``--record``, in one build folder. Stepping A's stages in that folder are the ones of the run
record Sign-off 4, whose final DEF files are byte for byte those of 318411f, since no input of theirs has
changed since. Stepping B's tile is the one of Sign-off 5 (its change script has not changed since
a364a69), and stepping B's top was made again from its new change script at 4f2fc41.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=8 LEVEL=spg_engine STEPPING=b handoff-level signoff-inputs
   make BUILD_ROOT=build/a LEVEL=spg_engine spg_engine_b-equivalence spg_engine_b-timing
   make BUILD_ROOT=build/a LEVEL=spg_engine clock-wires-check m1-cut-changes base-layers-check spares-left
   make BUILD_ROOT=build/a LEVEL=spg_tile spares-left
   signoff run signoff/spg_tile.toml -D build=build/a -j 6 --record
   signoff run signoff/spg_engine.toml -D build=build/a -D tile=build/a/spg_tile -j 8 --record
   signoff run signoff/spg_tile_b.toml -D build=build/a -j 6 --record
   signoff run signoff/spg_engine_b.toml -D build=build/a -D tile=build/a/spg_tile_b -j 8 --record

The order of the runs, and what it taught, is given under Order of the runs below.

Stepping B of the top: repeaters on the spine
---------------------------------------------

In Sign-off 5, 18 pins of the flag's and the clear's spine nets missed the slew limit at SS (worst
``spare_5_19_cell17/D``, 0.447 ns against 0.32 ns), because each spine register, an ``SDFHx1``, drove the
next one 100 to 215 um away through its inverting output alone. The change script now drives every
connection that it makes over more than 80 um (Manhattan, from the driving pin to the load pin) through a
pair of spare ``INVx4``: the first the one nearest the driving flop, which then drives only a short stub and
its scan load, and the second the one nearest the middle of the connection, so that each inverter drives
about half of the way. That takes 15 connections and 30 inverters:

.. list-table::
   :header-rows: 1

   * - connection, for each tile t
     - lengths (um), tiles 0 to 3
     - repeated
   * - ``flag_clear_n`` (beside the register block) to ``clear_spine``
     - 216, 109, 106, 161
     - all four
   * - ``clear_spine`` to ``clear_spine_n`` (beside the tile's ``spare_in[0]``)
     - 185, 161, 111, 211
     - all four
   * - ``flag_spine`` (beside the tile's ``spare_out[0]``) to ``flag_spine_n``
     - 132, 27, 108, 212
     - tiles 0, 2 and 3
   * - ``flag_spine_n`` to the read-data gate beside the register block
     - 182, 103, 158, 187
     - all four

The first build of this script took its second inverter for tile 3's ``flag_spine_n`` connection from the
group ``spare_7_20``, and the router then redrew the access via of a flop's clock pin on the leaf net
``clknet_leaf_12__024045_`` at (561.8, 195.1): ``make clock-wires-check`` failed (1,820 clock nets compared,
1 differs, 4 segments or vias gone and 4 new). The repeaters now leave that group out. A second build put
the first inverter a third of the way along each connection, and the flop's own stub then still reached
0.289 ns in the flow's timing (``spare_8_16_cell18/QN`` to an inverter 81 um away); the first inverter now
stands beside the flop.

Results of the project's checks on the final build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the changed netlist with the patched RTL (``make spg_engine_b-equivalence``)
     - equal, 35 s
   * - clock nets against stepping A (``make clock-wires-check``)
     - 1,820 compared, 0 differ
   * - layers through M1 and placements against stepping A (``make base-layers-check``)
     - pass, 0 moved, 0 removed, 0 added, 0 XOR shapes (589 s)
   * - nets rerouted, router violations, antenna violations
     - 117, 0, 0
   * - nets whose V1 cuts change (``make m1-cut-changes``)
     - 107 listed; sign-off's frozen check takes 102 of them as changed, and ``signoff/spg_engine_b.toml``
       names those 102
   * - worst slew on a net that the change routed, flow's timing at SS
     - 0.125 ns on the spine's repeated nets (``spare_6_16_cell14/Y`` to ``spare_5_19_cell17/D``, the pin
       that sign-off read at 0.447 ns in Sign-off 5), 0.155 ns on a spine flop's scan load, and 0.313 ns on
       ``_020568_`` at ``rebuffer1431/A``, a decode net of stepping A that the change taps

A sign-off run of the frozen, electrical and slack checks on that build passed all three (``frozen`` 10 of
10 items, 102 excepted nets; ``electrical`` 13 of 13, worst slew at SS 0.2951 ns at ``rebuffer1431/A``;
``slack`` 39 of 39, setup +19.1 ps, hold +7.3 ps) before the whole runs were started.

The flag's paths at the top, from the final top's netlist and the flow's parasitics, worst of the four tiles
(``make spg_engine_b-timing``), in ``func``:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - hold at FF (ps)
     - Sign-off 5 (setup, hold)
   * - tile pin to ``flag_spine``
     - +668.0
     - +28.5
     - +668.0, +27.6
   * - ``flag_spine`` to ``flag_spine_n``
     - +607.5
     - +18.6
     - +491.0, +18.6
   * - ``flag_spine_n`` to the read data register
     - +533.2
     - +56.8
     - +459.6, +72.6
   * - register write to ``flag_clear_n``
     - +252.8
     - +21.1
     - +245.3, +21.3
   * - ``flag_clear_n`` to ``clear_spine``
     - +588.5
     - +37.0
     - +490.9, +41.5
   * - ``clear_spine`` to ``clear_spine_n``
     - +586.0
     - +29.0
     - +486.9, +36.2
   * - ``clear_spine_n`` to tile pin
     - +364.9
     - +50.3
     - +364.4, +51.3

The repeaters make the long paths faster, since a strong inverter drives the wire in place of the flop, and
the worst hold, +18.6 ps, is on tile 1's 27 um ``flag_spine`` connection, which takes none. In ``shift``
the same paths keep the same hold and over 9.3 ns of setup.

Spares after stepping B
-----------------------

``make spares-left`` counts a spare as used once any of its inputs (the D input alone for a flop) leaves the
group's tie net, and gives the farthest point of the core, outside macros and blocks, from an unused spare
of each kind (grid of 4 um, distance to the cell's box).

.. list-table::
   :header-rows: 1

   * - kind
     - tile: spares, used, left, farthest point
     - top: spares, used, left, farthest point
   * - ``SDFHx1``
     - 240, 3, 237, 32.8 um
     - 268, 20, 248, 34.3 um
   * - ``INVx4`` (LVT; SLVT in the issue-check group)
     - 351, 4, 347, 31.5 um; 6, 4, 2
     - 402, 30, 372, 33.8 um
   * - ``NAND2x2`` (LVT; SLVT)
     - 351, 0, 351, 31.9 um; 2, 1, 1
     - 402, 2, 400, 34.1 um
   * - ``NOR2x2`` (LVT; SLVT)
     - 351, 0, 351, 31.7 um; 6, 4, 2
     - 402, 4, 398, 33.9 um
   * - ``AOI22x1`` (LVT; SLVT)
     - 234, 1, 233, 32.2 um; 5, 3, 2
     - 268, 4, 264, 34.0 um
   * - ``AO22x2``
     - 234, 2, 232, 34.3 um
     - 268, 4, 264, 33.7 um
   * - ``AO222x2``
     - 234, 4, 230, 39.3 um
     - 268, 0, 268, 34.3 um
   * - ``OAI22x1``
     - 234, 0, 234, 31.4 um
     - 268, 0, 268, 33.8 um
   * - all
     - 2,248, 26, 2,222
     - 2,546, 64, 2,482

The tile's few SLVT spares stand in the issue-check group alone, so their farthest point is across the tile
(about 126 um). In stepping A, from the same report, no spare is used, and the tile's farthest points are
the same but for ``AO222x2`` (32.6 um, now 39.3) and ``AO22x2`` (31.2 um, now 34.3), since the groups ``spare_11_0`` and ``spare_11_1`` by
``spare_in[0]`` gave those cells to the hold delay; the top's are the same in both steppings. Every kind
keeps an unused spare within 40 um of every point at both levels, the issue-check group's SLVT cells aside.

Results
-------

::

   SIGNOFF PASS spg_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN spg_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS spg_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN spg_engine_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile, stepping A
     - tile, stepping B
     - top, stepping A
     - top, stepping B
   * - setup at SS, hold at FF (ps)
     - +47.7, +8.9
     - +47.7, +8.9
     - +19.1, +7.3
     - +19.1, +7.3
   * - clock-pin slew at TT, clock skew, port-register skew (ps)
     - 24.6, 21.2, 6.2
     - 24.6, 21.2, 6.3
     - 30.1, 60.8, 13.1
     - 30.1, 60.8, 13.1
   * - synthesized cells, cell area (um2), die (um2)
     - 60,805, 11,484, 24,172
     - 61,142, 11,484, 24,172
     - 72,774, 17,915, 222,128
     - 72,683, 17,915, 222,128
   * - power in the workload, static IR drop
     - 101.0 mW, 0.68%
     - 101.0 mW, 0.68%
     - 512.4 mW, 4.88% VDD and 4.96% VSS at ``u_tile0`` (open under its ``tool:`` row)
     - 512.4 mW, 4.88% VDD and 4.96% VSS at ``u_tile0`` (open under its ``tool:`` row)
   * - worst slew at SS (limit 0.32 ns)
     - passes
     - passes
     - 0.2085 ns at ``load_slew23314/A``
     - 0.2951 ns at ``rebuffer1431/A``
   * - lines, branches
     - 100%, 99.7%
     - 100%, 99.7%
     - 98.1%, 96.9%
     - 98.1%, 97.0%
   * - mutants caught (all, control)
     - 96.7%, 95.0%
     - 96.7%, 95.0%
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - the bench's runs, in all
     - 39.5 s (10 runs)
     - 30.6 s (11 runs)
     - 34.5 s (10 runs)
     - 29.1 s (11 runs)
   * - frozen
     - not applicable
     - 10 of 10 items, 38 excepted nets
     - not applicable
     - 10 of 10 items, 102 excepted nets
   * - DRC, LVS, routing
     - pass
     - pass
     - pass (0 router violations, 450,931 markers in the 17 rules that stock blocks break, not judged)
     - pass (0 router violations, 451,094 markers in the 17 rules that stock blocks break, not judged)

The tile's mutant survivors are stepping A's 15 and 101 in both steppings (stepping B's 16 and 101;
design review R25 and R26). Stepping B's own survivor 15, ``flag_clear_q`` stuck at 1 (design review
R29), is caught by the missing-column flag's directed run. The top's survivors are 4, 9, 104 and 105 in
both steppings (design review R28). The bench's time is the sum of its runs; each tile run had a top run
beside it, and took 39.5 s (stepping A) and 30.6 s (stepping B) against sign-off's 40 s guidance.

The top's stepping-B IR drop is the tool's single terminal at each tile's centre, as in stepping A
(``u_tile0`` at (84.942, 74.337), 34.2 mV on VDD), and stays open under ``spg_engine_b:ir``; the project's
own check, which spreads the tiles' current over their supply pins, gives 1.07% on VDD and 0.95% on VSS at
the top (run record Top IR drop 1, unchanged, since stepping B changes no supply wire and no cell).

Order of the runs
-----------------

The first top run was started together with the tile's, at 06:49. It failed one check:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail spg_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL spg_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

A top run takes its tiles' runs as they stand when it starts, and the tile's run had just emptied its
folder. The same run's power check found no tile run either and gave each tile 0 W (``ir/VDD.tcl`` lists
``"u_tile0" "0.0"``), so its power (108.4 mW) and its IR drop (0.73% VDD, 0.73% VSS, which passed) are the
top's own cells alone and judge nothing of the tiles. A run of the levels check alone on the same build,
made after the tile's run had ended, passed, and the top was then run whole again at 09:23; that run is the
one in the table, and it counts each tile with the 101 mW of its own run. The stepping-B top's run, started after the stepping-B tile's
had ended, counted each tile with the 101 mW of its own run. ``make signoff`` now runs the tiles first and
the tops after them.

The first stepping-B tile run read a design description written before a3e9195, which left the
missing-column flag's directed run out of the bench's runs (10 runs, survivor 15 again, 93.3% of all
mutants). The build's description had not been written again, since no target that writes it had been
made in that build since a364a69. It was written again by the description's own script
(``scripts/patched_design.py``, as ``make LEVEL=spg_tile STEPPING=b signoff-inputs`` runs it), and the
stepping-B tile was run again, into a folder of its own (``--out build/signoff_c1/spg_tile_b``) so that the
stepping-B top's run, then in progress, kept the tile run it had started with. That second run is the one
in the table: 11 bench runs, survivors 16 and 101 alone, 96.7% of all mutants. The first gave the same
verdict and the same figures but for the bench's runs (10) and the mutants (93.3%, survivor 15 too).

Hand-off from a clean checkout
------------------------------

``make THREADS=12 handoff`` on a clean clone of f3d10a6, with an empty build folder, built all four levels
and steppings in 56 minutes and ended without error. Every file of its four hand-off folders (DEF, netlist,
LEF, Liberty at SS, TT and FF, SPEF, both SDC files) has the same SHA-256 as in the build folder of the runs
above, but the four GDS files, whose sums differ. Why they differ (the GDS header's dates, or more) was not
looked at, and no sign-off run was made on that build.
