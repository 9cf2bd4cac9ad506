Stepping B 5: sign-off configuration of the tile and the comparison through M1
==============================================================================

The tile of commit 3742f17 was built from a clean build folder, the arbitration change of the run record
Stepping B 3 was applied to its routed database, and the changed tile was taken through its hand-off
views. The new configuration ``signoff/spg_tile_b.toml`` was then run with the frozen, routing and slack
checks, and the new layout check compared the two GDS files. A first build at commit 318411f gave the same
figures and the frozen failure below.

.. code-block:: sh

   make BUILD_ROOT=build/h6 THREADS=4 spg_tile-final
   make BUILD_ROOT=build/h6 THREADS=4 spg_tile_b
   make BUILD_ROOT=build/h6 THREADS=4 LEVEL=spg_tile STEPPING=b handoff-level signoff-inputs
   signoff validate signoff/spg_tile_b.toml
   signoff validate signoff/spg_engine_b.toml
   signoff run signoff/spg_tile_b.toml --only frozen,routing,slack -D build=build/h6 -j 3 --out SO_B
   make BUILD_ROOT=build/h6 THREADS=1 LEVEL=spg_tile base-layers-check
   make BUILD_ROOT=build/h6 THREADS=1 base-layers-test

The tile took about three minutes from synthesis to its final database on four threads and the change
6 s. The change took the same cells as in the run record Stepping B 3 (the flop ``spare_issue_0_cell19``
and the reset copy ``net3570``) and rerouted 19 nets with no router or antenna violation. Both
configurations were reported valid, and the lock and design checks of ``spg_tile_b`` passed.

The synthesis that ``spg_tile_b`` names is that of the tree with every stepping-B patch, so it holds the
missing-column flag, which the layout does not have yet. The equivalence checks were not run, and are
expected to fail until the flag is built (``spg_tile_b_equivalence`` in ``signoff/pending``).

Frozen layers
-------------

The first run, at 318411f, failed the frozen check on M1 alone:

.. code-block:: text

   fail layer/M1: 19 changes: _051420_ (VIA12 gone from 63.963 53.235), net3570 (VIA12 new at 72.765 83.349),
   spare_issue_0_low (VIA12 new at 82.809 45.441), spare_issue_0_spare_issue_0_cell0_Y (VIA12 new at
   82.863 46.053), spare_issue_0_spare_issue_0_cell12_Y (VIA12 new at 83.376 44.739) and 14 more

The 19 nets are exactly those that the change rerouted. A spare cell's pins are on M1, so the change has
to land V1 cuts on them, and the check counts a VIA12, whose lower layer is M1, as an M1 object. The GDS
comparison shows no M1 shape that differs, because every enclosure lies inside the pin that it lands on.
The 19 nets are therefore listed under ``except`` of the tile's ``[frozen]`` table, with that reason, and
their M1 is held by ``make base-layers-check``. The check then passed all ten items on both builds, and its
``listed`` item confirmed that every excepted name matches a change. ``net3570`` and ``_051420_``
are names of stepping A's database, so the list must follow that database if it is ever rebuilt.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (ports, clock tree, placement, base layers, pins, pin order, outline, V0, M1)
     - pass, 0 cells added, removed, resized or moved, 19 nets rerouted
   * - routing
     - pass, 0 violations, 0 opens of 77,495 signal nets, 0 shorts, no net above M6
   * - slack, ``func`` and ``shift`` at SS, TT and FF
     - pass, 36 items
   * - verdict
     - SIGNOFF PARTIAL in 669 s on three cores (SIGNOFF FAIL on frozen before the exception)

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A, final stage
     - stepping B, final stage
     - stepping B, sign-off
   * - setup at SS, ``func`` (ps)
     - +38.6
     - +38.5
     - +47.7
   * - hold at FF, ``func`` (ps)
     - +9.2
     - +9.2
     - +8.9
   * - setup at SS, ``shift`` (ns)
     - not reported
     - not reported
     - +5.71
   * - standard cells, utilization
     - 73,203, 64.9%
     - 73,203, 64.9%
     - not reported

The comparison through M1 (``scripts/check_base_layers.py``) reads the layer map of the platform's KLayout
technology and compares every GDS layer that is not a metal from M2 or a via from V1, which on this tile
are 20 layers and datatypes, the cells' base layers, the boundary, the die area and the DEF regions
among them. It compares the placement of every cell in every cell that holds cells, except routing vias,
and the labels of every cell on those layers.

.. list-table::
   :header-rows: 1

   * - pair
     - placements
     - differences through M1
     - result
   * - stepping A against stepping B
     - 158,384 compared
     - 0 moved, removed or added, 0 labels, 0 XOR shapes
     - pass (96 s)
   * - stepping A against a copy of stepping B with one ``NAND2x2_ASAP7_75t_L`` moved 0.054 um
     - 158,384 compared
     - 1 moved, 106 XOR shapes on the base layers and M1
     - fails as it must

Above M1, which the check does not judge, 276 wire shapes and 294 vias of the top cell differ between the
two files, so the change is present in the GDS that passed.

Not done or not checked
-----------------------

- Of ``spg_tile_b``, only lock, design, frozen, routing and slack were run. Bench, equivalence and RTL
  proofs, structure, crossings, antennas, power, IR drop, DRC, LVS and the other timing checks of that
  configuration were not run.
- The top has no stepping-B change script, so ``signoff/spg_engine_b.toml`` was only validated and its lock
  check run. ``make LEVEL=spg_engine base-layers-check`` fails with ``No rule to make target
  'build/h6/spg_engine_b/route.odb'``, and the comparison has not been run at the size of the top.
- The layout change of the missing-column flag is not written. Its rerouted nets will need the same
  ``except`` entries, and the ``[[allow]]`` entries for ``spare_in`` and ``spare_out``, which are stepping
  A's, must change once the flag drives ``spare_out[0]`` and reads ``spare_in[0]``.
