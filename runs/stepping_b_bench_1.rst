Stepping B 4: both changes on the bench
=======================================

Both changes of stepping B were run as RTL for the first time, on a copy of the tree with the three patches
of ``eco/`` applied: the rotating adder priority of the tile, and the missing-column flag in the tile and
the top. Every run of the engine bench passes on it, and so do the two directed runs of the changes on both
steppings. Each directed run fails on its bad inputs.

.. code-block:: sh

   make THREADS=2 spg_engine_b-bench spg_engine_b-bad-inputs

Runs are in the four-state simulator, with the bench's seed 1. The make targets took 61 s together on two
threads with the simulator's cache warm.

The priority was backwards
--------------------------

The first run of ``+test=lane_priority +stepping=b`` failed on the arbitration patch as it stood:

.. code-block:: text

   first failure: group 0: lane 1 won the adder, lane 0 expected
   conflicts 72, won by lane 1 36

Lane 1 won the first conflict after reset, and every conflict after that went to the lane that the
pointer did not name. The patch ranked the lanes by ``POINTER_W'(other - int'(priority_lane))``, and a size
cast of an int stays signed, so at two lanes a distance of 1 reads as -1 and ranks below 0. The changed
netlist of Stepping B 2 grants the pointer's own lane, which is lane 0 after reset, so the RTL and the
netlist differ whenever both lanes name one adder. The run record Stepping B 3 found the same cause from the equivalence
check's side and proved the changed netlist equal to the corrected patch.

The corrected patch holds each lane's place in the order as an unsigned value (the form of Stepping B 3,
which stands in ``eco/``; the table's after row was first run with a cast of the distance from unsigned,
which orders the lanes the same way). At four lanes the signed distances would rank the lane
two above the pointer first and the pointer's own lane third, so the fix matters there too.

.. list-table::
   :header-rows: 1

   * - arbitration patch
     - lane 1 first in conflicts
     - ``+test=lane_priority +stepping=b``
   * - signed distance (before)
     - 36 of 72, from the first conflict on
     - BENCH FAIL
   * - unsigned distance (after)
     - 36 of 72, from the second conflict on
     - BENCH PASS

Runs on the patched RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - stepping B (patched)
     - stepping A
   * - ``+test=workload``
     - BENCH PASS, ``lane_products_per_kcycle`` 974
     - BENCH PASS, 974
   * - ``random``, ``batches``, ``slots``, ``even_rows``, ``axi_extremes``, ``errors``, ``core_reset``,
       ``reg_reset``, ``registers``
     - BENCH PASS each
     - BENCH PASS each
   * - ``+test=column_flag``
     - BENCH PASS (``+stepping=b``), ``TILE_FLAGS`` 0x00000001 after each damaged job
     - BENCH PASS (``+stepping=a``), ``TILE_FLAGS`` 0
   * - ``+test=lane_priority``
     - BENCH PASS (``+stepping=b``), lane 1 first in 36 of 72 conflicts
     - BENCH PASS (``+stepping=a``), lane 1 first in none

The stepping-A column of the nine middle runs and of the workload comes from the same script on the
unpatched copy that the target extracts (``scripts/eco_bench.sh build/eco/stepping_a LOGS a all``), run once
by hand, since the make target runs only the directed runs there.

Sign-off builds the bench with the two-state simulator, so the patched tree was also built there once by
hand. All ten runs of the engine bench and ``column_flag`` passed with ``+stepping=b`` (workload 972), and
the issue check's bench passed on both steppings. Its first version failed there on correct RTL: it set
the lanes' inputs in the same step as the clock edge, and that simulator let the pointer register see them
before the edge. The bench now changes its inputs 0.1 ns after the edge.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - first failure
   * - stepping A's RTL
     - ``column_flag``, ``+stepping=b``
     - ``TILE_FLAGS 0x00000000 after one damaged row, expected one tile's bit``
   * - stepping A's RTL
     - ``lane_priority``, ``+stepping=b``
     - ``group 1: lane 0 won the adder, lane 1 expected``
   * - ``column_flag_wrong_clear`` (the tile's clear taken from ``spare_in[1]``)
     - ``column_flag``
     - ``reg_rdata unknown with reg_ack: 0000000x``, at the first read, since the flag then has no clear
       at all
   * - ``column_flag_clear_address`` (the clear decoded at 0x0F4)
     - ``column_flag``
     - ``TILE_FLAGS after writing its bit: register 0x0f0 read 0x00000001, expected 0x00000000``
   * - ``column_flag_not_sticky`` (the flag follows the condition)
     - ``column_flag``
     - ``TILE_FLAGS 0x00000000 after one damaged row, expected one tile's bit``
   * - ``lane_priority_signed_rank`` (the patch before the fix)
     - ``lane_priority``
     - ``group 0: lane 1 won the adder, lane 0 expected``

Not run
-------

The changed RTL has had no synthesis, equivalence check, coverage, mutants, four-state reset check or
gate-level run, and no timing of the spine stages. No netlist change of the flag exists yet, so the tile's
equivalence target, which now compares against both tile patches, will report the flag's pins as different
until the tile's ECO script builds the flag. The ``lane_priority`` bench drives the issue check's inputs
itself and sees no hazard or row end. Only seed 1 was run.
