Stepping D 1
============

Stepping D of the top is a new layout, from synthesis to fill, of the RTL of ``rtl/`` with the patches of
steppings B and C and ``eco/spg_engine_d.patch`` (design review R34 and R35), under functional constraints
that bound the reset ports' paths through the synchronizers' clears (R36). It takes stepping B's tile,
whose layouts are those of release 1.1. The runs below were made in one build folder, a fresh clone of
2625500 with ``build`` a link to an empty folder, which was pulled forward as the flow changed. Each figure
names the commit whose files made it.

.. code-block:: sh

   make THREADS=12 signoff                       # 2625500: every build, stopped in the tiles' runs
   git pull && make THREADS=12 signoff           # d218dd8: no layout rebuilt; both tiles' runs again
   signoff run signoff/spg_tile_b.toml -D build=build -j 6 --record
   git pull && make THREADS=12 LEVEL=spg_engine STEPPING=d handoff-level signoff-inputs   # 007c9e5
   signoff run signoff/spg_engine_d.toml -D build=build -D tile=build/spg_tile_b -j 8 --record
   make THREADS=3 target-checks flat-timing
   make THREADS=3 LEVEL=spg_engine STEPPING=d handoff-check equivalence equivalence-fault
   make THREADS=4 LEVEL=spg_engine STEPPING=d spg_engine_d-bench spg_engine_d-reset-probes   # 43fd7d9

The first ``make signoff`` was stopped while the tiles' runs were under way, because the top's bench had 15
runs, over sign-off's limit of 12, and its run list changed under the tiles' runs. In the second, the
tile's stepping-B run was killed by the kernel for memory (a 9 GB process) beside the continuous-integration
checks of d218dd8, and it was run again alone. The tile's files at the last commit build the same final
DEF and GDS (its routing stage was run again at 007c9e5 and wrote the same database).

Cause and fix
-------------

The write merge set a tag's known bit for every offset, also for a row of count 0, which never drains and
so never cleared it. A later row of that tag that drained before its own offset was placed at its window
slot, which held its count (``+test=empty_row_tag`` on stepping C: ``byte 0x000000397c of C written
twice``). The bit is now set only for an offset without ``count_done_valid``.

``csr`` leaves the drain in the first cycle in which both masters report idle, and a request that entered a
master in that cycle was counted only from the next, so the flush reset a master with a burst owed
(stepping C: ``flush began with 0 read bursts, 0 write bursts, 0 write beats and 1 responses
outstanding``, at 7,097 ns of ``+test=drain_read_push`` and 8,599 ns of ``+test=drain_write_push``). Both
idle flags now count a push of the current cycle.

The functional constraints cut every path from the reset ports to a register data pin. They now cut only
the paths into the test-mode bypass gates (``_076048_`` and ``_076058_``, inputs A2 and C1 of each
OA222), and enable the timer's clear arcs, so the paths through the clears keep the bound of 0.9 ns.

Layouts
-------

The first layout met the flow's own route-stage checks (setup +1.42 ps, hold +5.80 ps) and sign-off's
timing alone (setup +6.2 ps, hold +6.1 ps), but a whole run failed sign-off's port-buffer check:
repair had hung ``u_reg_reset.second_stage``'s clear straight on the ``reg_rst_n`` port net once the clear
paths were timed. The repair stage now keeps the two reset port nets as ``buffer_ports`` leaves them
(e5eb725). That layout's whole run passed every check but setup at SS, -2.7 ps on
``u_tile3/xbar_req_valid[1]`` to ``u_xbar.bank_addr_q[4][5]``, 8 endpoints and -10.4 ps in all, where the
route stage's global-route estimate gave +0.66 ps. The top's routing repair now takes a setup margin of
10 ps (007c9e5), and the route stage gives +10.95 ps and hold +10.03 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - flow, route stage, setup / hold (ps)
     - sign-off setup at SS / hold at FF (ps)
     - outcome
   * - 3fecba2
     - +1.42 / +5.80
     - +6.2 / +6.1 (timing alone)
     - ``port_buffers`` fails on ``reg_rst_n`` (electrical)
   * - e5eb725
     - +0.66 / +5.11
     - -2.7 / +6.6
     - setup at SS fails at 8 endpoints
   * - 007c9e5
     - +10.95 / +10.03
     - +12.8 / +10.0
     - SIGNOFF PASS

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - static drop
     - power at TT (mW)
   * - ``spg_tile``
     - SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record)
     - +47.7
     - +8.9
     - 0.678%
     - 100.98
   * - ``spg_tile_b``
     - SIGNOFF PASS (29 passed, frozen among them; not applicable: antenna, rebuilt, levels, faults,
       record)
     - +47.7
     - +8.9
     - 0.678%
     - 100.98
   * - ``spg_engine_d``
     - SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
     - +12.8
     - +10.0
     - 0.529% VDD, 0.529% VSS
     - 511.51

Sign-off's run of the top ends::

   PASS  slack        39 of 39 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 2395 s
   drop/VDD: 0.52943 % (at most 2), 3.71 mV at u_tile0 (84.942, 74.337)
   drop/VSS: 0.52929 % (at most 2), 3.71 mV at u_tile0 (84.942, 73.953)
   PASS  drc          3 of 3 items passed, 3987 s
   SIGNOFF PASS spg_engine_d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tiles' figures are those of Sign-off 7 but their power, 100.98 mW against 101.01 mW, since the bench's
fabric model changed and with it the activity of the workload run. Sign-off's timing of stepping D gives the
paths from ``rst_n`` and ``reg_rst_n`` through the synchronizers' clears, to ``tile_rst_n[3]`` and to the
write master's registers behind ``port_enable``, 181.6 ps of slack against their bound of 0.9 ns at SS. Its
bench runs ``+test=random_and_empty_rows`` and ``+test=errors_and_drain`` in place of ``+test=random`` and
``+test=errors``. The mutant check leaves the four survivors of R28 (4, 9, 104 and 105), as it does on
stepping C. The workload gives 974 products a lane per 1,000 cycles, as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - target checks
     - pass: top SLVT 2.1% (2,559 of 119,916 cells), spares 2.37% of cell area and within 32.7 um,
       outline 699.0 x 317.8 um, channels 10.69 um, 20 scan chains shift, B-request latency 6 cycles,
       X-propagation at both levels, and the tile's as in Sign-off 7
   * - flat timing of the top with four tiles
     - func: setup +25.4 ps at SS, hold +9.3 ps at FF; shift: +646.7 ps and +9.3 ps; port registers within
       18.8 ps of the mean at SS and 17.3 ps at FF
   * - hand-off checks
     - top: setup 11.66 ps against 10.80 ps in the final stage, hold 10.00 ps against 9.99 ps; tile as in
       Sign-off 7
   * - equivalence of the routed top with stepping D's RTL
     - proved in 22 s; the copy with one gate changed at ``axi_rd_arvalid`` is found not equal
   * - ``make spg_engine_d-bench``
     - every run of the bench, ``+test=short_reset`` at seeds 1 to 12, the three runs of the mends and
       the two runs that take them in pass on stepping D (29 runs); the three runs fail on stepping C
   * - ``make spg_engine_d-reset-probes``
     - every outcome as listed in 33 runs: the runt and test-mode probes fail (R30 and R31) and the rest
       pass

The continuous-integration checks (``make ci``) passed on a clean clone of d218dd8, 8 passed and 0 failed.
On a clean clone of 007c9e5, which changes the flow after it, ``make ci-flow`` and the early sign-off of
both levels passed; the sign-off command's function checks of the engine were not run again there, since
the RTL, the testbench and the design description are those of d218dd8.

Own drop check and grid search
------------------------------

Later, at commit 4e6da45, which changes only documents against 680cb7f, ``make ir-own IR_THREADS=4`` ran
on this build's final DEF and its sign-off power (the two cases one after the other, about 11 minutes
each). Both passed::

   PASS  spg_engine_ir_terminal: static drop of the top with each tile drawn at its terminal 0.529 % (at most 2.0 %)
   PASS  spg_engine_ir_top: static drop of the top with each tile's current under its instances 0.691 % (at most 2.0 %)
   PASS  spg_engine_ir_rail: top drop at a tile's pins plus the tile's own drop 1.369 % (at most 3.0 %)

The terminal case equals sign-off's 0.529% on each rail. The instances case reads 0.687% on VDD and 0.691%
on VSS, against 0.69% and 1.37% on stepping A's layout with the same grid (run record Top grid over the
tiles 1).

The M7 special wires of the final DEF were searched for pieces narrower than 100 nm, by a few lines of
Python at the command line that turn each segment into a rectangle from its width. There are 384 M7
pieces (203 VDD, 181 VSS), and 17 are narrow: VDD pieces of 32 x 4,608 nm at x = 696.704 to 696.736 um,
one every 8.64 um from y = 3.48 um, the same pieces as design review G3 gives for stepping A.

Not run
-------

The release run of the three configurations from a clean checkout was not made here; it was made later
at 4e6da45 (run record Release 3). Steppings A to C of the top were not built or judged again.
