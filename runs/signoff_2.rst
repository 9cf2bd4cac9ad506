Sign-off 2: whole runs of both levels at 72d3d65
================================================

Both levels were built at commit 72d3d65 in one build folder (``b``), the tile through GDS and its views and
the top through GDS on those views, and each level's whole run was made with ``--record``, the tile first.

.. code-block:: sh

   make BUILD_ROOT=build/b THREADS=8 handoff
   signoff run signoff/spg_tile.toml -D build=build/b -j 7 --record
   signoff run signoff/spg_engine.toml -D build=build/b -D tile=build/b/spg_tile -j 10 --record

Tile
----

::

   SIGNOFF PASS spg_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 23 minutes. It covers both modes (``func`` and ``shift``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +40.3 ps, +4.7 ps
   * - clock latency, skew, port-register skew
     - 219.8 ps, 25.1 ps, 8.1 ps
   * - utilization, cell area, die
     - 64.6%, 11,435 um2, 24,172 um2
   * - power in the workload, static IR drop
     - 101.06 mW, 0.68% (limit 1.0%)
   * - lines, branches, mutants caught (all, control)
     - 100%, 99.7%, 96.7%, 95.0%

DRC ran on 51 of the die's 255 windows, with 28,501 markers in 11 rules that stock blocks break too. Power
and drop of the SRAMs rest on their typical views. Two mutants survive: lane 1's add-valid bit in the issue
check's busy flag, and the reset of lane 0's add-valid register. The testbench has
no test yet that shows either of them.

Top
---

::

   SIGNOFF FAIL spg_engine (not signed off): 26 passed; failed: ir, slack, clocks; not applicable: frozen,
   antenna, rebuilt, faults, record

The run took about two hours, most of it the deck (448 of 2,240 windows). Every function check passed at the
top (bench, coverage, RTL comparison, gate simulation, mutants), with LVS, the deck, equivalence, crossings
and the ``levels`` check on the tile's passing report.

.. code-block:: text

   fail setup/func/SS: -0.016935 ns (at least 0), axi_wr_bvalid to u_axi_wr.outstanding[6]$_DFF_P_/D;
        1 of 45626 endpoints miss
   fail drop/VDD: 4.8849 % (at most 2), 34.2 mV at u_tile0 (84.942, 74.337)
   fail drop/VSS: 4.9673 % (at most 2), 34.8 mV at u_tile0 (84.942, 73.953)
   fail slew/func/TT: 65.682 ps (at most 60), u_xbar.g_return[0].return_word[89]$_DFF_P_/CLK; 1 of 21555 pins over

Setup. The input budget counts from the register nearest the mean tree arrival, which sign-off finds at
552.4 ps. The layout's sessions read the constraints right after loading the database, before any parasitics,
and there the procedure gives no reference register, so the budget counts from 283 ps and the flow saw
+68 ps on this path. A second read after propagating the clocks (d8b9866) changed nothing and was reverted.
The read has to follow the parasitics in each stage after the clock tree, which was not done.

IR drop. The drop check loads each tile's 101.1 mW at a single node at the tile's centre. The worst standard
cell of the top sees 0.86%, and the four tiles' nodes 2.4% to 4.9%. This is taken as a fault of the check's
model of a hardened block, and it is listed with ``tool:``. No check of the project's own that spreads the
tile's current over its supply pins has been run.

Clock slew. One register of the crossbar's return path sees 65.7 ps at TT, against 60 ps. It was not repaired.
