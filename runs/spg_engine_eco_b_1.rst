Top stepping B 1
================

The top's half of the missing-column flag was built from spare cells on stepping A's routed top of commit
318411f, with stepping A's tile views, because the tile's own flag change does not exist yet. The change
is ``eco/spg_engine_b.tcl``, run by ``make LEVEL=spg_engine spg_engine_b``. It gives each tile the spine
registers of ``eco/spg_engine_b_flag.patch`` and the clear register in the register block, and adds the
flags to the read data of ``TILE_FLAGS`` (index 60). The changed netlist is proved equal to the patched
RTL.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=4 LEVEL=spg_engine spg_engine_b
   make BUILD_ROOT=build/a THREADS=4 LEVEL=spg_engine STEPPING=b handoff-level signoff-inputs
   make BUILD_ROOT=build/a THREADS=4 LEVEL=spg_engine spg_engine_b-timing spg_engine_b-equivalence
   make BUILD_ROOT=build/a LEVEL=spg_engine STEPPING=b spare-check
   signoff run signoff/spg_engine_b.toml --only frozen,routing,slack -D build=build/a \
     -D tile=build/a/spg_tile -j 2 --out build/so_top_b
   signoff run signoff/spg_engine_b.toml --only frozen -D build=build/a -D tile=build/a/spg_tile -j 1 \
     --out build/so_top_b_frozen
   make BUILD_ROOT=build/a LEVEL=spg_engine base-layers-check

The build folder is a copy of the stepping-A build of 318411f. Its stage stamps were written again for the
current flow files before any target ran, since the only change to those files since 318411f moves the
scan-enable constraints of ``flow/common.tcl`` into a procedure. The top's databases were not marked up to
date at first, so the first call of ``base-layers-check`` started stepping A's top again from synthesis. It
was stopped in the spare stage. The netlist and the floorplan, tap, grid and scan databases that it had
written were byte-identical to those of 318411f, their logs were copied back from that build, and no later
stage of stepping A was run again.

Change
------

Every register of the patch is a spare ``SDFHx1``, whose only output is inverted. Each register takes the
inverted output of the one before it, so the spine needs no gate. The script takes, for each register, the
unused spare flop nearest to where the register belongs (Manhattan distance between cell centres).

.. list-table::
   :header-rows: 1

   * - register
     - placed near
     - tile 0
     - tile 1
     - tile 2
     - tile 3
   * - ``flag_spine[t]``
     - the tile's ``spare_out[0]``
     - ``spare_6_3_cell17``, 39 um
     - ``spare_6_9_cell17``, 26 um
     - ``spare_6_16_cell17``, 34 um
     - ``spare_6_22_cell17``, 31 um
   * - ``flag_spine_n[t]``
     - halfway to the read data register
     - ``spare_7_7_cell18``
     - ``spare_7_9_cell17``
     - ``spare_7_13_cell17``
     - ``spare_8_16_cell17``
   * - ``u_csr.flag_clear_n[t]``
     - the register block
     - ``spare_10_11_cell17``
     - ``spare_10_11_cell18``
     - ``spare_10_10_cell17``
     - ``spare_10_10_cell18``
   * - ``clear_spine[t]``
     - halfway to the tile's ``spare_in[0]``
     - ``spare_8_5_cell17``
     - ``spare_8_9_cell17``
     - ``spare_8_12_cell18``
     - ``spare_8_14_cell17``
   * - ``clear_spine_n[t]``
     - the tile's ``spare_in[0]``
     - ``spare_6_0_cell17``, 38 um
     - ``spare_5_6_cell17``, 7 um
     - ``spare_reach_5_cell17``, 32 um
     - ``spare_5_19_cell17``, 10 um

The longest hop is 215 um, between the clear register of tile 0 and its ``clear_spine``. All 268 spare
flops of the top were on clock leaves (``clknet_leaf_*``) in stepping A, with D on their group's tie net, SE
on ``scan_en`` and SI on a scan chain, because the spare stage connects them to ``clk`` before the clock tree
is built. The change therefore connects no clock pin, checks that every spare flop is still on a leaf, and
leaves SE and SI as they are, so every used flop stays on its chain.

The register block in stepping A already decodes parts of index 60 (bits 5:2 set, the others clear) for
its own registers. The script finds the nets that it taps by their function: it computes the truth table of
every net that the register block derives from the access index, write data, write flag, pending flag and
reset registers (17 inputs), and takes the net driven nearest the register block for each function below.
The decode of index 60 then needs four gates.

.. list-table::
   :header-rows: 1

   * - function
     - stepping-A net
   * - index bits 1:0 and 9:8 clear
     - ``_038408_``
   * - index bits 7:6 clear
     - ``_025714_``
   * - index bits 3 and 2 not both set, index bit 4 clear, index bit 5 clear
     - ``_038589_``, ``net35783``, ``_020430_``
   * - no write strobe, no read strobe
     - ``_025712_``, ``net14157``
   * - the register block's reset, write data bits 3:0
     - ``_020568_``, ``_025007_``, ``_028190_``, ``_028191_``, ``_028192_``

The change uses fourteen gates, where the plan counted 22: two ``NAND2x2`` and two ``NOR2x2`` for index 60,
two ``NOR2x2`` for its read and write strobes, one ``AOI22x1`` a tile for the next clear (low on a write of
1 to bit t and in reset), and one ``AO22x2`` a bit that adds ``read60 & tile_flag[t]`` to the old D of read
data bit t, all from the groups ``spare_10_10`` and ``spare_10_11`` beside the register block. The old D is the read data of stepping A
(``access_rdata``) while a read is taken and the register's own value otherwise. Stepping A reads 0 at
index 60, so the sum equals the patched read path. The equivalence proof below covers that, since a
non-zero old read data at index 60 would make the two differ.

The script reconnected 34 spare cells and the four ``spare_in[0]`` pins, whose tie cells stay in place and
now drive nothing, and rerouted 76 nets. Detailed routing took 4.8 s and left no violation, no antenna
violation and no unrouted net.

Results
-------

Slack from the flow's final stage (the router's extraction, ``func``, SS and FF in one session):

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - setup at SS (ps)
     - +3.5
     - +3.9
   * - hold at FF (ps)
     - +7.9
     - +7.9
   * - unconstrained endpoints
     - 0
     - 4, the D pins of ``flag_spine[3:0]``

The flag and clear paths, from ``make spg_engine_b-timing`` on the final netlist and SPEF with one mode a
session, tiles 0 to 3 (ps):

.. list-table::
   :header-rows: 1

   * - path
     - ``func`` setup at SS
     - ``func`` hold at FF
     - ``shift`` setup at SS
     - ``shift`` hold at FF
   * - tile pin to ``flag_spine``
     - no path
     - no path
     - no path
     - no path
   * - ``flag_spine`` to ``flag_spine_n``
     - 578.6, 702.7, 613.2, 468.8
     - 51.1, 18.6, 45.5, 104.3
     - 9678.6, 9802.7, 9713.2, 9569.5
     - 51.1, 18.6, 45.5, 104.3
   * - ``flag_spine_n`` to the read data register
     - 462.3, 570.8, 459.8, 509.0
     - 120.0, 71.7, 123.1, 110.1
     - 9562.3, 9670.8, 9559.8, 9609.0
     - 120.0, 71.7, 123.1, 110.1
   * - registers to ``u_csr.flag_clear_n``
     - 272.6, 272.3, 244.7, 243.3
     - 21.2, 53.9, 42.9, 28.2
     - 9372.6, 9372.3, 9344.7, 9343.3
     - 21.2, 53.9, 42.9, 28.2
   * - ``u_csr.flag_clear_n`` to ``clear_spine``
     - 485.0, 621.0, 646.1, 582.2
     - 85.4, 42.0, 42.7, 60.0
     - 9587.0, 9721.0, 9746.1, 9682.2
     - 85.4, 42.0, 42.7, 60.0
   * - ``clear_spine`` to ``clear_spine_n``
     - 607.1, 570.0, 628.3, 487.0
     - 64.6, 72.0, 36.2, 100.7
     - 9707.1, 9670.0, 9728.3, 9589.8
     - 64.6, 72.0, 36.2, 100.7
   * - ``clear_spine_n`` to the tile pin
     - no path
     - no path
     - no path
     - no path

Stepping A's tile view has no timing arc on ``spare_out[0]`` or ``spare_in[0]``, so the two paths at the
tile's pins are not timed and ``flag_spine`` has an unconstrained D pin. They will be timed once the
tile's stepping-B views exist, which the make rules then take.

Equivalence
-----------

``make spg_engine_b-equivalence`` synthesizes the patched top for its hints, names the 20 spare flops as
the registers that they hold, and proves the routed netlist of the change equal to the patched RTL with the
tiles and macros compared at their pins, as stepping A's check does. It reported EQUIVALENT (exit 0) in 27 s
on four threads (49 s with the synthesis). Two copies of the netlist with one connection changed were
checked the same way.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time (s)
   * - the change as routed
     - equivalent
     - 27
   * - tile 0's ``spare_in[0]`` left on its tie cell
     - not equivalent, at ``u_tile0.spare_in[0]`` in frame 10
     - 138
   * - the ``AO22x2`` of read data bit 0 on the write strobe of index 60 instead of the read strobe
     - no answer at the 600 s budget (exit 2), which the check counts as a failure
     - 590

In the second copy a read of index 60 returns stepping A's 0 on bit 0, which the port shows only at the
end of a whole register handshake across both clocks. The checker found no relation between the registers
within its budget, so that copy fails the check without a counterexample.

Sign-off and the comparison through M1
--------------------------------------

``signoff/spg_engine_b.toml`` was run with the frozen, routing and slack checks on the changed top, with
stepping A's tile as the tile. The frozen check counts every VIA12 cut that a rerouted net gains or loses
on an M1 pin as an M1 change, as on the tile. A run with no exception failed on M1 alone, with 48 changes:

.. code-block:: text

   fail layer/M1: 48 changes: _020430_ (VIA12 new at 305.505 277.677), _020568_ (VIA12 new at 283.473
   276.363), _025007_ (VIA12 new at 309.177 276.399), _025712_ (VIA12 new at 283.149 276.093), _025714_
   (VIA12 new at 305.613 277.641) and 43 more

The first exception list named all 76 rerouted nets, and the ``listed`` item failed on the 28 of them
that gain or lose no cut on M1. The list now holds exactly the 48 nets that the check reports, and their M1
is held by the comparison of the GDS files. The 18 nets that the router moved beside the change (below)
changed nothing through M1 and need no entry.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (ports, clock tree, placement, base layers, pins, pin order, outline, V0, M1)
     - pass with the 48 exceptions, 10 items, 0 cells added, removed, resized or moved, 94 nets rerouted
       (a run of ``--only frozen`` alone, 232 s). The run with the other two checks failed only ``listed``
   * - routing
     - pass, 0 violations, 0 opens of 123,491 signal nets, 0 shorts, no net above M7 (3,451 s)
   * - slack, ``func`` and ``shift`` at SS, TT and FF
     - pass, 39 items: setup +19.8 ps at SS and hold +7.3 ps at FF in ``func`` (stepping A's whole run gave
       +19.1 and +7.3), shift setup +679.7 ps (1,463 s)
   * - ``make LEVEL=spg_engine base-layers-check``
     - pass, 20 layers and 642,578 placements compared, 0 moved, removed or added, 0 labels, 0 XOR shapes
       (430 s). Above M1, 1,423 wire shapes and 1,466 vias of the top cell differ

The run with four jobs was stopped by the kernel when the machine ran out of memory, so the runs above
used two jobs and took 58 minutes.

Spares
------

.. list-table::
   :header-rows: 1

   * - cell
     - at the top
     - used
     - left
   * - ``SDFHx1``
     - 268
     - 20
     - 248
   * - ``NAND2x2``
     - 402
     - 2
     - 400
   * - ``NOR2x2``
     - 402
     - 4
     - 398
   * - ``AOI22x1``
     - 268
     - 4
     - 264
   * - ``AO22x2``
     - 268
     - 4
     - 264
   * - ``OAI22x1``, ``AO222x2``, ``INVx4``
     - 268, 268, 402
     - 0
     - all

The project's spare check (``make spare-check``) passes on the changed top with the figures of stepping A,
2.34% of the standard-cell area in 134 groups and 32.7 um from the farthest point to a group. It measures
the groups and does not tell used cells from unused ones, so no distance to the nearest unused spare is
reported. Every group keeps unused cells. The two groups by the register block have no ``AOI22x1``,
``AO22x2`` or ``SDFHx1`` left, and the neighbouring groups (``spare_9_11``, ``spare_10_9`` and
``spare_10_12``) lie 26 to 27 um away.

Wires moved outside the change
------------------------------

Between stepping A's routed top and the change, 94 nets differ in their wiring: the 76 that the script
rerouted and 18 that the router moved while it fitted them in, on M2 to M7 between x = 213 and 567 um and
y = 165 and 199 um, along the spine nets of the change. Three of the 18 are clock nets below a clock gate
(``clknet_0__024063_``, ``clknet_2_2__f__024045_`` and ``clknet_leaf_3__024062_``). Their segments and vias
moved on M3 to M6 by under a micron near (563, 184), where the net from tile 3's ``flag_spine`` to its
``flag_spine_n`` crosses. No clock cell, placement or sink changed, and nothing of those nets changed
through M1, so the frozen check's clock tree and layer items pass. Setting dont_touch on every clock net
before detailed routing gave a byte-identical DEF, so the router does not honour it. Holding the clock nets
as special wires while the changed nets are routed has not been tried. A trial in a scratch folder that
took the other flop of the same group for ``flag_spine_n[3]`` (``spare_8_16_cell18``, 0.5 um away) moved no
clock net and 6 other signal nets, and it was not carried further (no final stage, timing, proof or
sign-off).

Not done or not checked
-----------------------

- The tile's stepping-B views do not exist, so the change is timed with stepping A's tile views and the
  paths from ``spare_out[0]`` and to ``spare_in[0]`` are not timed. The top's equivalence also compares the
  tiles at their pins only, and the flag's set and clear inside the tile are not built.
- Of ``spg_engine_b``, only frozen, routing and slack were run, with two jobs because the first run with
  four was stopped by the kernel when the machine ran out of memory. Bench, gate simulation, equivalence,
  RTL proof, structure, crossings, antennas, power, IR drop, DRC, LVS and the other timing checks were not
  run.
- The bench was not run on the changed netlist, and the hand-off check (``make handoff-check``) was not
  run on the stepping-B views.
- The second bad copy of the netlist reached no verdict, so only the first shows the check finding a
  difference.
