Stepping B 3: the difference of the two-lane trial is in the patch
==================================================================

The trial of the run record Stepping B 2 was repeated on the tile of commit 9278f26 (``LANES`` = 2),
built from a clean build folder, and the difference that its equivalence check reported was found to be
real. The patched RTL gave the adder to lane 1 when the pointer was 0, while the spare gates give it to
lane 0, as the patch's own comment and the run records say. The patch now compares the places in the
rotating order as unsigned values (commit 1dfb702), the script is unchanged, and the changed netlist is
proved equal to the patched RTL.

.. code-block:: sh

   make THREADS=4 spg_tile-final
   make THREADS=4 spg_tile_b spg_tile_b-equivalence spg_tile_b-arbitration spg_tile_b-bench
   make THREADS=4 spg_tile_b-timing-before spg_tile_b-timing

The script took the same cells as before: the flop ``spare_issue_0_cell19`` (on ``clknet_leaf_136_clk``),
twelve gates of the group and the reset copy ``net3570``, 40.9 um from the group. It rerouted 19 nets with
no router or antenna violation.

Cause
-----

The patch ordered two lanes by comparing
``POINTER_W'(other - int'(priority_lane))`` with ``POINTER_W'(lane - int'(priority_lane))``. The
difference is a signed ``int``, and a size cast keeps the signedness of its operand, so both sides are
signed one-bit values and ``1'(1 - 0)`` reads as -1. Lane 1 therefore came before lane 0 at pointer 0 and
after it at pointer 1. The simulator, Verilator, Icarus Verilog and the synthesis of the patched RTL all
read it so. Synthesis built grant 0 as ``request[0] & ~(request[1] & ~pointer & same)``, where ``same``
means that both lanes name one adder, and the script builds it as
``request[0] & ~(request[1] & pointer & same)``. The two disagree in every cycle in which both lanes
request one adder, and such a conflict sends the other lane's slot to the bank. The checker reported the
difference at the read address of row-buffer bank 1 (``raddr_in[3]``) in frame 156 of a trace that it did
not complete, after 554 s and with 84,783 compare points that its hints had left undecided. Its lines
stand in ``tools/logs/eco_b_equivalence.txt``.

A check of the spare cells alone shows the same (``make spg_tile_b-arbitration``). It takes the cells
of the group that the script connected out of the changed netlist, simulates them with the kit's cell
models on the kept nets of the patched ``spg_issue_check``, and compares their grants with the RTL's in
every cycle of 200,000, with random requests, slots and pipeline state and a reset now and then. With
the old patch every one of the 63,884 conflict cycles differed, and the check failed.

Fix
---

The patch holds each lane's place in the order in an unsigned ``POINTER_W``-bit variable,
``lane_order[lane] = POINTER_W'(lane) - priority_lane``, and compares those. A separate test of the
expression in Icarus Verilog and Verilator gave the rotating order from the pointer for two and for four
lanes, with lane 0 first at pointer 0. The reset value, the name ``priority_lane`` and the stall are as
before, so the script and its register list stay as they are.

Results
-------

Timing is from the routed DEF extracted by OpenROAD with the platform's rules, ``func`` mode. The issue
check is every path from the lanes' pending registers.

.. list-table::
   :header-rows: 1

   * - figure
     - patch of f8639f3
     - patch with ``lane_order``
   * - equivalence, changed netlist against the patched RTL
     - different, witness incomplete (exit 1, 554 s)
     - equal (exit 0, 29 s, and 20 s when repeated at 1dfb702, 1,639 compare points)
   * - spare cells against the RTL, cycles that differ
     - 63,884 of 63,884 conflicts
     - 0 (lane 0 won 31,951, lane 1 31,933)
   * - bench on the patched RTL, 10 runs
     - not run
     - all pass, ``+test=workload`` 974 products a lane per 1,000 cycles

.. list-table::
   :header-rows: 1

   * - figure
     - before the change
     - after
   * - issue check, setup at SS (ps)
     - +108.5
     - +89.6
   * - through grant 0, setup at SS (ps)
     - +139.1
     - +90.2
   * - through grant 1, setup at SS (ps)
     - +114.8
     - +111.2
   * - tile, setup at SS (ps)
     - +49.2
     - +49.2
   * - tile, hold at FF (ps)
     - +9.3
     - +9.3

The pointer flop has +400.1 ps of setup slack at SS and +40.0 ps of hold slack at FF. The change costs
18.9 ps on the issue check here, against 33.4 ps on the tile of the run record Stepping B 2. The worst
issue-check path ends at a value register of ``b_request`` before and after the change.

The proof used the job and hints that ``tools/README.rst`` describes for ``eco_check.sh``, with the scan
enable held low, the reset held for four cycles and the pointer flop named as the synthesis of the patched
RTL names ``priority_lane``.

Not done or not checked
-----------------------

- The sign-off configuration ``spg_tile_b`` with its ``[frozen]`` table, shift-mode timing and the top
  (``spg_engine_b``) were not started, and the sticky flag of the second change is not written.
- The arbitration check drives the issue check with random inputs, not with the engine's traffic, and
  takes the reset net as the script found it. That net's polarity rests on the proof.
