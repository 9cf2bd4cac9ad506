Stepping B 6
============

The missing-column flag of the second stepping-B change is built from spare cells on the routed tile of
commit 318411f, in the same script and the same incremental routing as the arbitration change. The tile
now holds both changes, and the changed netlist is proved equal to the RTL with both tile patches.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=3 LEVEL=spg_tile spg_tile_b spg_tile_b-equivalence
   make BUILD_ROOT=build/a THREADS=3 LEVEL=spg_tile spg_tile_b-timing-before spg_tile_b-timing
   make BUILD_ROOT=build/a THREADS=3 LEVEL=spg_tile STEPPING=b handoff-level signoff-inputs
   make BUILD_ROOT=build/a THREADS=3 LEVEL=spg_tile base-layers-check
   signoff run signoff/spg_tile_b.toml --only frozen,routing,slack,equiv,rtl,structure -D build=build/a -j 3 --out build/so_b

The build folder held a copy of the routed tile of 318411f, whose layout the flow has not changed since.

The change
----------

The two registers of the patch are the spare flops that stand beside the spare pins.

.. list-table::
   :header-rows: 1

   * - register
     - spare cell
     - clock leaf
     - input
   * - ``flag_clear_q``
     - ``spare_sparein0_0_cell0``
     - ``clknet_leaf_10_clk`` (22 sinks)
     - ``spare_in[0]`` through six buffers
   * - ``column_flag_n``
     - ``spare_spareout0_0_cell0``
     - ``clknet_leaf_322_clk`` (23 sinks)
     - one AOI22 of ``spare_11_6``, 6.0 um away

Stepping A left every spare flop's clock pin on a leaf of the tree, so the clock tree was not touched. The
next value of ``column_flag_n`` is ``!(missing | (!flag_clear_q & !column_flag_n))``. Both flops keep the
register's own polarity, so their inverting outputs give ``!flag_clear_q`` and ``!column_flag_n``, and a
single ``AOI22x1_ASAP7_75t_L`` forms the next value, with the output of the kept buffer
``u_rank.u_column_missing.u_buffer`` (net ``_030632_``) on both inputs of its second pair. The flag flop's
output moves onto the net of ``spare_out[0]``, together with the scan input that it already fed, so
``spare_out[0]`` also shows the chain's data during scan shift. The tie cell ``spg_tile_5779`` that drove
the pin keeps a net of its own (``spg_tile_5779_L``) with no load, as every unused spare output has. In a
first build its output was left open, and the frozen check then counted one cell removed from the netlist
(``cells_removed`` 1), although its placement item passed.

Hold at the clear flop
----------------------

With ``spare_in[0]`` wired straight to the clear flop, the flop missed hold by 37.8 ps at FF. The port's
minimum input delay is zero at the mean clock arrival (117.2 ps at FF), and the flop's leaf arrives
25.2 ps after it. No cell may be added, so the script routes the input through AND-OR gates of the nearest
groups, each with one input pair on the signal and the other pairs left on the tie. A gate costs about
five times as much setup at SS as it gives hold at FF, so the chain was chosen to leave margin on both.

.. list-table::
   :header-rows: 1

   * - path from ``spare_in[0]`` to ``flag_clear_q``
     - hold at FF (ps)
     - setup at SS (ps)
   * - wire only
     - -37.8
     - +361.7
   * - four gates of ``spare_11_0`` (two ``AO222x2``, two ``AO22x2``)
     - -0.6
     - +185.2
   * - the four with every input on the signal
     - +3.1
     - +110.6
   * - five, every input on the signal (the fifth from ``spare_11_1``)
     - +18.2
     - +22.2
   * - six, every input on the signal
     - +28.1
     - -57.6
   * - six, one pair on the signal (kept)
     - +23.7
     - +65.9

An inverting pair (two ``AOI22x1`` with every input on the signal) after the first four gates added 8.0 ps
of hold at FF for 87.2 ps of setup at SS, because its second stage switches in under a picosecond on the
edge that sets hold, so it was not kept.

Spares
------

The flag takes nine spare cells: the two flops, the ``AOI22x1_ASAP7_75t_L`` ``spare_11_6_cell6``, and six
buffers (``spare_11_0_cell10``, ``cell11``, ``cell15`` and ``cell16``, ``spare_11_1_cell10`` and
``cell11``). With the 13 cells of the arbitration change, 22 of the tile's 2,248 spare cells are used and
2,226 are left. The flops beside ``spare_in[1]`` and ``spare_out[1]`` are free, and every group of the
grid keeps unused cells. The project's spare check (``make spare-check``) judges the groups as placed and
does not tell used cells from free ones, so it gives no reach figure for the spares that are left, and it
was not run on the changed tile.

Timing
------

Timing is from the routed DEF extracted by OpenROAD with the platform's rules, ``func`` mode, as in the
run record Stepping B 3.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``spare_in[0]`` to ``flag_clear_q``
     - +65.9
     - +71.6
     - +237.6
     - +23.7
   * - ``flag_clear_q`` to ``column_flag_n``
     - +643.9
     - +108.6
     - +750.5
     - +48.2
   * - missing-column buffer to ``column_flag_n``
     - +496.4
     - +144.4
     - +679.7
     - +66.4
   * - ``column_flag_n`` to ``spare_out[0]``
     - +287.9
     - +64.1
     - +350.8
     - +29.1

.. list-table::
   :header-rows: 1

   * - figure
     - before the change
     - both changes
   * - issue check, setup at SS (ps)
     - +108.5
     - +89.5
   * - tile, setup at SS (ps)
     - +49.2
     - +49.1
   * - tile, hold at FF (ps)
     - +9.3
     - +9.3

The issue check loses 19.0 ps to the arbitration change, as in the run record Stepping B 3 (+89.6 ps
there). The flag's paths do not reach it.

Routing and equivalence
-----------------------

The script rerouted 35 nets (19 of the arbitration change and 16 of the flag) in 7 s on three threads.
The router reported 0 violations, and the antenna and unrouted-net reports are empty.

``make spg_tile_b-equivalence`` proved the changed netlist equal to the RTL with every stepping-B patch
(exit 0, 28 s in the checker, 40 s with the synthesis of the patched RTL for its hints). The spare flops
were paired with ``flag_clear_q$_DFF_P_``, ``column_flag_n$_DFFE_PP_`` and
``u_issue_check.priority_lane$_DFFE_PP_``. The script that pairs them now also finds a register of the top
module, whose name synthesis does not escape. On a copy of the changed netlist with the AOI22's second pair
moved to the group's tie, the checker reported a difference at ``spare_out[0]`` and ended with exit 1
after 535 s.

Sign-off and the comparison through M1
--------------------------------------

The configuration ``signoff/spg_tile_b.toml`` now excepts 14 of the flag's rerouted nets in its
``[frozen]`` table besides the 19 of the arbitration change. The other two keep their cuts on M1: the clear
flop's output net, and the flag flop's former output net, whose cuts stay on ``spare_out[0]``. A first run
that listed those two as well failed the ``listed`` item, because they match no change. The ``[[allow]]``
rows now name only ``spare_in[1]`` as an unread spare input and ``spare_out[1]`` as a constant spare
output. The run below was made on the build of commit acf05ca, after ``handoff-level signoff-inputs``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - pass, 10 of 10 items: 0 cells added, removed, resized or moved, 36 nets rerouted (the 35 of the
       script and the tie's new net), 0 changes on V0 and M1 outside the listed nets (159 s)
   * - routing
     - pass, 0 violations, 0 opens of 77,495 signal nets, 0 shorts, no net above M6 (815 s)
   * - slack, ``func`` and ``shift`` at SS, TT and FF
     - pass, 36 items: setup +47.7 ps at SS, hold +8.9 ps at FF (678 s)
   * - equiv, against the synthesis of the RTL with every stepping-B patch
     - pass, 13,889 of 13,889 registers and 267 of 267 outputs proved (617 s)
   * - rtl
     - pass, 267 of 267 outputs proved, 13,541 of 13,897 registers proved and the other 356
       (``u_rank.half_count`` and others) rest on 64 random runs of 20,000 cycles with 0 differences (922 s)
   * - structure
     - pass, 7 of 7 items, with one listed constant output and 50 listed unread input bits (59 s)
   * - verdict
     - SIGNOFF PARTIAL (15 min 33 s on three cores)

The flag's ports give several of sign-off's worst items without binding the tile. Setup at TT and FF is
worst from ``spare_in[0]`` into the clear flop (+178.2 and +237.4 ps), and output hold at SS and TT from the
flag flop to ``spare_out[0]`` (+87.0 and +59.0 ps).

``make base-layers-check`` passed: 0 moved, removed or added in 158,384 placements, 0 labels and 0 XOR
shapes on 20 layers (137 s). Above M1, which it does not judge, 446 wire shapes and 506 vias differ, against
276 and 294 with the arbitration change alone.

Not done or not checked
-----------------------

- Of ``spg_tile_b``, only frozen, routing, slack, equiv, rtl and structure were run. Lock, design, bench,
  coverage, mutants, gate-level simulation, crossings, antennas, power, IR drop, DRC, LVS and the other
  timing checks were not run.
- The rtl check leaves 356 registers (``u_rank.half_count`` among them) to its random runs, as its note says.
- The top's change script, which carries the flag and its clear across the spine, is not written, so
  ``spare_in[0]`` and ``spare_out[0]`` were timed only against the tile's port budgets.
- ``make spare-check``, ``make spg_tile_b-arbitration`` and the stepping-B bench were not run on the changed
  tile.
