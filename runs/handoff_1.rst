Hand-off 1: the views of both levels with constraints that stand alone
======================================================================

Both levels were built from a clean build folder at commit 9278f26 with the hand-off rules added (no
design input changed), the tile through its final stage and the top through ``make handoff``, on two
threads. The hand-off SDC of each level and mode was then timed on the handed-off netlist and SPEF.

.. code-block:: sh

   make LEVEL=spg_tile THREADS=2 final
   make THREADS=2 handoff
   make LEVEL=spg_tile handoff-check
   make LEVEL=spg_engine handoff-check
   make LEVEL=spg_tile handoff-check-fault
   make THREADS=2 clock-tree STA_CORNERS="SS TT FF"
   make LEVEL=spg_tile THREADS=2 scan-check
   make LEVEL=spg_engine THREADS=2 scan-check
   make LEVEL=spg_engine THREADS=1 unit-counts
   make LEVEL=spg_tile THREADS=1 unit-counts

The tile reached its final stage in about 8 minutes, and the top its hand-off in about 25. Neither stepping-B
database existed then, so ``make handoff`` wrote stepping A alone and said so for each level.

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spg_tile``
     - ``spg_engine``
   * - setup WNS at SS, TNS (ps)
     - +38.57, 0
     - +3.51, 0
   * - hold WNS at FF, TNS (ps)
     - +9.23, 0
     - +7.90, 0
   * - standard cells, SLVT share
     - 73,203, 0.6%
     - 119,986, 2.4%
   * - utilization with fill
     - 64.9%
     - 59.8%
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0

Constraints of the hand-off
---------------------------

The written SDC names these registers for the port budgets. Each mode of a level chose the same one.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - reference register
   * - ``spg_tile``
     - ``clk``
     - ``u_b_request.u_entry_fifo.entries[6][51]$_DFFE_PP_/CLK``
   * - ``spg_engine``
     - ``clk``
     - ``u_fetcher.column_issue[4]$_DFFE_PP_/CLK``
   * - ``spg_engine``
     - ``reg_clk``
     - ``u_reg_front.rdata_q[20]$_SDFFE_PP0P_/CLK``

The first check of the top failed on setup::

   note spg_engine func: setup 7.53 ps, hold 7.84 ps
   FAIL spg_engine func: setup 7.53 ps from the hand-off, 3.51 ps in the final stage

The final stage's worst path starts at ``scan_en`` and ends at
``u_write_merge.g_input[1].u_queue.g_slot[3].slot_q[95]``. The stages after the clock tree free
``scan_en`` of its case analysis and time it from ``clk`` with no delay, so that hold repair also covers the
shift paths, while the ``func`` constraints and the hand-off hold it at 0. The check now frees it the same
way before it compares, and reports the SDC as handed off beside that.

.. list-table::
   :header-rows: 1

   * - level and figure
     - hand-off, SDC as written (ps)
     - hand-off, ``scan_en`` free (ps)
     - final stage (ps)
     - difference (ps)
   * - ``spg_tile`` setup at SS
     - +38.89
     - +38.89
     - +38.57
     - 0.32
   * - ``spg_tile`` hold at FF
     - +9.23
     - +9.23
     - +9.23
     - 0.00
   * - ``spg_engine`` setup at SS
     - +7.53
     - +3.34
     - +3.51
     - 0.17
   * - ``spg_engine`` hold at FF
     - +7.84
     - +7.84
     - +7.90
     - 0.06

In the ``shift`` mode the hand-off gave +5713.36 ps and +9.23 ps at the tile and +674.52 ps and +10.52 ps at
the top, which the final stage does not report. Every session ran with the sign-off install hidden, and
OpenSTA found no unconstrained endpoint. Besides the spare cells, 30 drivers of the tile and 350 of the top
have no parasitics, under the 1% of the instances that the check allows. In the tile these are 20 full-adder
carry outputs and 10 RAM read-data bits that drive nothing. The top's were not listed. The fault case, the tile's hand-off holding the project's own constraints, failed as it
must::

   FAIL spg_tile func: the SDC reads files or procedures outside the hand-off
   FAIL spg_tile func: the SDC does not say that it is generated
   Error: spg_tile_func.sdc, 7 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

Stepping B of the tile
----------------------

The stepping-B trial of the run record Stepping B 2 was then applied to this routed tile and taken through
the stepping-B hand-off.

.. code-block:: sh

   make LEVEL=spg_tile THREADS=2 spg_tile_b
   make LEVEL=spg_tile STEPPING=b THREADS=2 handoff-level
   make LEVEL=spg_tile STEPPING=b handoff-check

The change took the pointer flop ``spare_issue_0_cell19`` (here on ``clknet_leaf_136_clk``) and rerouted 19
nets with no router violation, antenna violation or unrouted net. The final stage gave +38.48 ps of setup at
SS and +9.23 ps of hold at FF, and the hand-off check passed with +38.80 ps and +9.23 ps, taking the same
reference register as stepping A. The 158,385 components of the final DEF, fill included, stand with the
same master, place and orientation in both steppings. The engine's stepping B has no database yet and
was not built.

Clock trees and chains
----------------------

The clock-tree figures at SS, TT and FF and the chain lengths are given in the integration notes. Every
port register lay within 13.1 ps of its clock's mean at each corner (limit 45 ps), and the top's
``clk`` skew was 58.7 ps at SS, 47.5 ps at TT and 43.6 ps at FF. The shift simulation passed all 20 chains
of the engine and the 4 of the tile, at their traced lengths.

Not run
-------

Sign-off was not run on this build, and the GDS merge was not compared with a deck. The equivalence of the
stepping-B tile was not checked here, and no XOR of the two steppings' GDS was made. ``make signoff`` was
run only as a dry run (``make -n signoff`` in a clean clone). Flat timing of this build was not run.
