Sign-off 4: whole runs of stepping A with sign-off 1.6d
=======================================================

Both levels were built again in a clean build folder at commit e1597bf. The flow's scripts have not changed
the layout since 318411f, and the final DEF of each level is byte for byte that of the build of 318411f in
the run record Sign-off 3. Each level's whole run was made with sign-off 1.6d and ``--record``, the tile
first. Three jobs of 3 to 4 threads each ran beside them on the machine.

.. code-block:: sh

   make BUILD_ROOT=build/a THREADS=8 handoff
   signoff run signoff/spg_tile.toml -D build=build/a -j 6 --record
   signoff run signoff/spg_engine.toml -D build=build/a -D tile=build/a/spg_tile -j 8 --record

A first tile run with ``--release --record`` was refused before any check ran (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``). A release run therefore follows
a recorded run of the same build, with ``runs/signoff.csv`` committed in between, and ``make signoff``
takes ``RELEASE=1`` for it.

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
   * - clock-pin slew at TT, clock skew, port-register skew
     - 24.6 ps, 21.2 ps, 6.2 ps
   * - cell area, die
     - 11,484 um2, 24,172 um2 (limit 24,200)
   * - power in the workload, static IR drop
     - 101.0 mW, 0.68% (limit 1.0%)
   * - lines, branches, mutants caught (all, control)
     - 100%, 99.7%, 96.7%, 95.0%
   * - lane and engine throughput in the workload
     - 974 and 7,799 products per 1,000 cycles

The run took 37 minutes on six threads. Its bench runs took 41 s in all (``note: the runs took 41 s in all;
over 40 s makes gatesim and mutants slow``) on a machine that ran three other jobs. The two mutants of
the run record Sign-off 3 survive again:

::

   note: survivor 15 (all): rtl/tile/spg_issue_check.sv:265: g_lane[1].u_lane.add_valid stuck at 0 in
         '|add_valid', in the logic of u_issue_check.busy (Yosys's $reduce_or, pin A, bit 1 of 2)
   note: survivor 101 (control): rtl/tile/spg_lane.sv:141: u_ports.core_rst_n stuck at 1 in
         'add_valid <= 1'b0;', in the logic of g_lane[0].u_lane.add_valid

Timing views
------------

Sign-off 1.6d fails a level whose fast view carries the slow corner's clock-to-output. The tile's views are
written one corner a session from an SDC without the port driver, and their clock-to-output differs by
corner as it must: the arc from ``clk`` to ``alloc_valid`` starts at 195.8 ps at FF, 246.7 ps at TT and
336.8 ps at SS.

Static IR drop at the top
-------------------------

The power and IR checks of the top were run again with sign-off 1.6d on the build of 318411f, whose layout
is the one judged here. The check still draws each tile's power at one terminal, with the same figures:

::

   OPEN  ir           0 of 2 items passed, 1473 s
           fail drop/VDD: 4.8717 % (at most 2), 34.1 mV at u_tile0 (84.942, 74.337)
           fail drop/VSS: 4.954 % (at most 2), 34.7 mV at u_tile0 (84.942, 73.953)

The row ``spg_engine:ir`` therefore stays in ``signoff/pending`` as a ``tool:`` row, with the project's own
check (run record Top IR drop 1) standing in.

Top
---

::

   SIGNOFF OPEN spg_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +19.1 ps, +7.3 ps
   * - clock-pin slew at TT, clock skew, port-register skew
     - 30.05 ps, 60.8 ps, 13.1 ps
   * - cell area, die
     - 17,915 um2, 222,128 um2 (698.98 x 317.79 um, limit 222,400)
   * - power in the workload (tiles at their own runs' power)
     - 512.4 mW
   * - static IR drop (sign-off, open under its ``tool:`` row)
     - 4.88% VDD, 4.96% VSS at ``u_tile0``
   * - lines, branches, mutants caught (all, control)
     - 98.1%, 96.9%, 93.3%, 85.0%

The run took 78 minutes on eight threads, and its DRC ended 4,391 s in. The only check that did not pass
is the static IR drop, which the pending row ``spg_engine:ir`` keeps open, so the verdict is SIGNOFF OPEN
where the run of Sign-off 3 said FAIL. The bench of this commit leaves the same five mutants alive as in Sign-off 3 (4, 9,
93, 104 and 105). The flush check that catches mutant 93 came after this run (design review R28).
