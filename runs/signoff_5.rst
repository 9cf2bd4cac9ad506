Sign-off 5: stepping B of both levels
=====================================

Both stepping-B changes were applied to stepping A's routed databases of the run record Sign-off 4, whose
final DEF files are byte for byte those of 318411f, in one build folder at commit a364a69. The tile holds
the lane-priority pointer and the missing-column flag, the top the flag's spine registers, the clear
register and the read of ``TILE_FLAGS``, and the top's stepping B takes the stepping-B tile's views.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=6 LEVEL=spg_tile STEPPING=b handoff-level signoff-inputs
   make BUILD_ROOT=build/a THREADS=6 LEVEL=spg_engine STEPPING=b handoff-level signoff-inputs
   make BUILD_ROOT=build/a LEVEL=spg_tile spg_tile_b-equivalence spg_tile_b-timing
   make BUILD_ROOT=build/a LEVEL=spg_engine spg_engine_b-equivalence spg_engine_b-timing
   make BUILD_ROOT=build/a LEVEL=spg_tile clock-wires-check base-layers-check   # likewise spg_engine
   make BUILD_ROOT=build/a clock-wires-test
   signoff run signoff/spg_tile_b.toml -D build=build/a -j 5 --record
   signoff run signoff/spg_engine_b.toml -D build=build/a -D tile=build/a/spg_tile_b -j 8 --record

Changes since the run records Stepping B 6 and Top stepping B 1
---------------------------------------------------------------

The first whole run of ``spg_tile_b``, on the tile of Stepping B 6, failed one item:

::

   FAIL  electrical   12 of 13 items passed, 593 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: spare_in[0], spare_out[0]

Sign-off wants a buffer or an inverter at every port that switches, and the spare groups hold no buffer.
Each spare port now goes through two ``INVx4`` of the nearest group (``spare_11_0`` at ``spare_in[0]``,
``spare_11_6`` at ``spare_out[0]``). The flag flop's output keeps its scan load and drives the pair, whose
second inverter drives the pin. The six AND-OR gates of the hold delay stay behind the input pair. A run
of the electrical, slack, structure and frozen checks then passed.

The top's change built in Top stepping B 1 made the router move wires of three clock nets above M1, where
the net from tile 3's ``flag_spine`` to its ``flag_spine_n`` crossed the leaves below a clock gate near
(563, 184). Tile 3's ``flag_spine_n`` now takes the second flop of the same group (``spare_8_16_cell18``,
0.5 um from the first). The new check ``make clock-wires-check`` compares every clock net of stepping B
with stepping A segment by segment. It fails on the top of Top stepping B 1 (three clock nets moved) and,
in ``make clock-wires-test``, on a copy of the tile's DEF with one clock segment moved by one database
unit.

The ``[frozen]`` exceptions of both configurations are the nets whose V1 cuts change. ``make m1-cut-changes``
lists them from the two final DEF files: 50 at the top and 39 at the tile. The frozen check counts 38 of
the tile's as changed, since it takes the cuts of ``spare_in[0]`` as unchanged (its ``listed`` item failed
with that name in), so the tile's list names the 19 nets of the arbitration change and 19 of the flag.

Results of the project's checks
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - equivalence of the changed netlist with the patched RTL
     - equal, 32 s
     - equal, 35 s
   * - clock nets against stepping A
     - 752 compared, 0 differ
     - 1,820 compared, 0 differ
   * - layers through M1 and placements against stepping A
     - pass, 158,384 placements, 0 XOR shapes
     - pass, 642,578 placements, 0 XOR shapes
   * - nets rerouted, router violations
     - 39, 0
     - 76, 0
   * - spare cells used
     - 26 (13 pointer, 13 flag)
     - 34 (20 flops, 14 gates)

The issue check keeps 89.5 ps of setup at SS after both tile changes (108.5 ps in stepping A). The flag's
paths, from the routed DEF files extracted by OpenROAD with the platform's rules, in ``func``:

.. list-table::
   :header-rows: 1

   * - path (worst of four tiles at the top)
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``spare_in[0]`` to ``flag_clear_q`` (tile)
     - +47.4
     - +31.1
   * - missing-column buffer to ``column_flag_n`` (tile)
     - +496.6
     - +66.4
   * - ``column_flag_n`` to ``spare_out[0]`` (tile)
     - +272.0
     - +36.1
   * - tile pin to ``flag_spine``
     - +668.0
     - +27.6
   * - ``flag_spine`` to ``flag_spine_n``
     - +491.0
     - +18.6
   * - ``flag_spine_n`` to the read data register
     - +459.6
     - +72.6
   * - register write to ``flag_clear_n``
     - +245.3
     - +21.3
   * - ``flag_clear_n`` to ``clear_spine``
     - +490.9
     - +41.5
   * - ``clear_spine`` to ``clear_spine_n``
     - +486.9
     - +36.2
   * - ``clear_spine_n`` to tile pin
     - +364.4
     - +51.3

In ``shift`` the same paths keep the same hold and over 9.3 ns of setup. The tile's input path from
``spare_in[0]`` is now the tile's worst setup path in this timing, close to the worst of the rest of the tile
at sign-off (+47.7 ps).

Tile, stepping B
----------------

::

   SIGNOFF PASS spg_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - stepping B
     - stepping A (Sign-off 4)
   * - setup at SS, hold at FF
     - +47.7 ps, +8.9 ps
     - +47.7 ps, +8.9 ps
   * - clock-pin slew at TT, port-register skew
     - 24.6 ps, 6.3 ps
     - 24.6 ps, 6.2 ps
   * - synthesized cells, cell area, die
     - 61,142, 11,484 um2, 24,172 um2
     - 60,805, 11,484 um2, 24,172 um2
   * - power in the workload, static IR drop
     - 101.0 mW, 0.68%
     - 101.0 mW, 0.68%
   * - lines, branches
     - 99.7%, 99.4%
     - 100%, 99.7%
   * - mutants caught (all, control)
     - 93.3%, 95.0%
     - 96.7%, 95.0%
   * - frozen
     - 10 of 10 items, 38 excepted nets
     - not applicable

The run took 43 minutes on five threads. Its frozen check found no cell added, removed, resized or moved
and no change to the clock tree, the base layers, the pins and the outline. Its mutant check named three
survivors: 16 and 101, which are stepping A's 15 and 101 (design review R25 and R26), and 15,
``flag_clear_q`` stuck at 1, which makes the flag lose its value a cycle after it is set (design review
R29). The stepping-B description of a3e9195 adds the flag's directed run to the bench. Sign-off's bench and
mutant checks of ``spg_tile_b`` on that description, run alone on the same build, passed 14 runs and caught
96.7% of all mutants and 95.0% in control logic, with only 16 and 101 left. The whole run was not made
again on that commit.

Top, stepping B
---------------

A first whole run of ``spg_engine_b``, started beside the tile's, stopped when the machine ran out of
disk and then of memory, with no verdict. Its second run left out DRC and the mutants, the two longest
checks, so that it ended within the session:

.. code-block:: sh

   signoff run signoff/spg_engine_b.toml -D build=build/a -D tile=build/a/spg_tile_b -j 12 --record \
     --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

It fails the slew limit on the flag's spine:

::

   FAIL  electrical   9 of 13 items passed, 1048 s
           fail slew/func/SS: 18 pins over; worst spare_5_19_cell17/D 0.4474 ns (at most 0.32), spare_8_5_cell17/D 0.444 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst spare_5_19_cell17/D 0.3203 ns (at most 0.32)

The flag and the clear cross the spine from register to register with nothing between them, so each of
those nets is driven over about 100 to 250 um by the inverting output of an ``SDFHx1``, the weakest flop of the
library. The flow's own repair never saw these nets, since they are made after it. Setup and hold still
pass on them (the table above), but the transition at the far end is over the limit on 18 pins of those
nets at SS. The fix is to break each long net with a pair of spare ``INVx4`` of the group nearest its
middle, as the tile's spare pins now are, which keeps the function, adds about 30 ps at SS to paths with
over 240 ps to spare, and needs the top's frozen exceptions listed again. It is not written yet.

The other checks of that run:
lock, size, structure, placement, grid, bench, crossings, design, equiv, coverage, frozen (10 of 10
items, 50 excepted nets), rtl, gatesim, parasitics, slack (39 items), corners, macros, power, LVS,
exceptions, constrained, clocks and sdc passed; antenna and rebuilt had nothing to judge; the IR drop is
open under its ``tool:`` row (4.88% VDD, 4.96% VSS at ``u_tile0``, as in stepping A). The run was stopped
while its routing check ran, so routing, levels, goals, faults and record have no result, and it has no
verdict.

Sign-off's bench and mutant checks of ``spg_engine_b`` alone on the description of 8b9dc05, which holds the
flag's directed run, passed 15 runs and caught 93.3% of all mutants and 90.0% in control logic. Its
survivors are 4, 9, 104 and 105, the four of stepping A that the design review's R28 argues change nothing
that the bench can reach.

Not done
--------

- The top's stepping-B slew fix, and a whole run of ``spg_engine_b`` with DRC and mutants.
- A whole run of ``spg_tile_b`` on the description that holds the flag's directed run.
- ``make handoff-check`` and flat timing on stepping B.
- Release runs (``--release``) of any configuration.
