Stepping B 2: rotating arbitration at two lanes on the routed tile
==================================================================

The change was tried again on the tile of commit 72d3d65 (``LANES`` = 2, with the grant buffers and kept nets
of f284c3f and 5f56107), routed in build ``b``. Each tile now holds one pointer flop, high when lane 1 comes
first. A lane loses its adder to the other lane when both request the same adder and the other lane comes
first, and the pointer turns over after every cycle in which both lanes request one adder. ``rst_n`` sets it
to lane 0.

.. code-block:: sh

   make BUILD_ROOT=build/b THREADS=2 ECO_B_SOURCE=<routed tile> spg_tile_b spg_tile_b-timing \
     spg_tile_b-timing-before spg_tile_b-equivalence

The script took the flop ``spare_issue_0_cell19`` (on ``clknet_leaf_103_clk``) and twelve gates of the group
(3 ``INVx4``, 4 ``NOR2x2``, 1 ``NAND2x2`` and 3 ``AOI22x1``, all SLVT, and 1 more ``INVx4`` for the pointer).
Only the inputs of the two grant buffers moved. The pointer's reset is taken from the copy of the core reset
driven nearest the group (``net3570``, 40.9 um away). The router left 5 violations after its first pass and 0
after the second, with no antenna violation.

Timing is from the routed DEF extracted by OpenROAD with the platform's rules, ``func`` mode.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - issue check, setup at SS (ps)
     - +109.8
     - +76.4
   * - tile, setup at SS (ps)
     - +43.9
     - +44.0
   * - tile, hold at FF (ps)
     - +5.2
     - +5.2

The worst issue-check path after the change runs from a lane's pending slot through the new grant gate
(``spare_issue_0_cell14``, 32.5 ps) and the kept grant buffer (53.3 ps) to a row-buffer read address. The
change costs 33.4 ps there and leaves 76.4 ps, so it fits the tile with no other edit.

Not decided
-----------

The equivalence check of the changed netlist against the patched RTL reported a difference at a row-buffer
read address with an incomplete counterexample (552 s on 2 threads, 563 s on 4), after its hint ladder ran out of
the 600 s budget with 84,783 points undecided. The gate equations match the patch by hand for both pointer
values, but the verdict has not been explained, so the trial is not shown correct. The bench target
``spg_tile_b-bench`` on the patched RTL, shift-mode timing and the stepping-B sign-off configuration were
not run. The item stands in ``signoff/pending`` as ``spg_tile_b_equivalence``.
