Sign-off 3: whole runs of both levels at 318411f
================================================

Both levels were built at commit 318411f in one build folder, the tile through GDS and its views and the
top through GDS on those views, and each level's whole run was made with ``--record``, the tile first.
A first top run at ``-j 10`` was stopped by the machine's memory limit during its DRC
window split, while other jobs ran beside it, and was made again at ``-j 8`` alone.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=8 handoff
   signoff run signoff/spg_tile.toml -D build=build/a -j 5 --record
   signoff run signoff/spg_engine.toml -D build=build/a -D tile=build/a/spg_tile -j 8 --record

Tile
----

::

   SIGNOFF PASS spg_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +47.7 ps, +8.9 ps
   * - clock-pin slew at TT, port-register skew
     - 24.6 ps, 6.2 ps
   * - cell area, die
     - 11,484 um2, 24,172 um2 (limit 24,200)
   * - power in the workload, static IR drop
     - 100.79 mW, 0.68% (limit 1.0%)
   * - lines, branches, mutants caught (all, control)
     - 100%, 99.7%, 96.7%, 95.0%

The bench's runs took 46 s in all, over sign-off's 40 s guidance. The bench was made faster after this run
(26 s on the same machine, measured on the engine's ten runs), so this figure is of the older bench.

Top
---

::

   SIGNOFF FAIL spg_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

The run took 77 minutes, most of it in DRC (4,235 s), and covers both modes. The pending list that keys sign-
off's IR row as ``spg_engine:ir`` (95bf40b) was written into the build's checkout after the run had read its
list, so the verdict is FAIL and not OPEN. A run of the power and IR checks alone on the same build with that
list (``--only power,ir``, 43 minutes) reports the check as open (``OPEN  ir  0 of 2 items passed``, ``open:
ir``), so a whole run with it would end SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +19.1 ps (``u_xbar.bank_data_q[34]`` into the SRAM ``u_xbar.g_bank[7]``), +7.3 ps
   * - worst input path at SS
     - +73.4 ps, ``axi_wr_bvalid`` to ``u_axi_wr.outstanding[5]`` (-16.9 ps at 72d3d65)
   * - clock-pin slew at TT, port-register skew at SS
     - 30.05 ps (65.7 ps at 72d3d65), 12.8 ps
   * - synthesized cells, cell area, die
     - 72,638 (limit 96,000), 17,915 um2, 222,130 um2 (limit 222,400)
   * - power in the workload, the tiles' views included
     - 511 mW
   * - lines, branches, mutants caught (all, control)
     - 98.1%, 96.9%, 93.3%, 85.0%
   * - DRC, LVS, routing, levels
     - pass, pass, pass, the tile's run says PASS

Every check but the static IR drop passed. Sign-off's IR check loads each tile at one terminal at its
centre. Its voltage file has one row a tile, and the drop peaks there:

::

   ir/VDD.voltage.csv
   u_tile0,VDD,M1,84.9420,74.3370,0.665898
   u_tile1,VDD,M1,261.1980,74.3370,0.667591
   u_tile2,VDD,M1,437.4540,74.3370,0.683306
   ir/VDD.current.csv (the M6 segments that meet u_tile0's terminal)
   M6,80.9440,74.3370,M6,84.9420,74.3370,4.152e-03
   M6,84.9420,74.3370,M6,91.7440,74.3370,2.855e-03

::

   fail drop/VDD: 4.8717 % (at most 2), 34.1 mV at u_tile0 (84.942, 74.337)
   fail drop/VSS: 4.954 % (at most 2), 34.7 mV at u_tile0 (84.942, 73.953)

With each tile's current spread over its M6 supply pins, the project's own check gives 1.07% on VDD and
0.95% on VSS at the top (run record Top IR drop 1), so the row ``spg_engine:ir`` in ``signoff/pending``
is a ``tool:`` row.

Five mutants of the engine's draw survive (4, 9, 93, 104 and 105, design review R28); the score passes its
bar. The run used the bench of 318411f, before the changes for the tile's mutants.
