Release 1: make signoff with the release bars from a clean checkout
====================================================================

Release 1.0 is commit ee19514. Its release run took a fresh clone of that commit, with ``build`` a link to
an empty folder, through every level and stepping of the flow and then through the whole sign-off run of
each configuration with sign-off 1.6d and ``--release``, which applies the release bars (nothing may be
open) and compares each run's main figures with ``runs/signoff.csv`` (the recorded runs of Sign-off 6 at
4f2fc41; the commits between change only the make rules of ``make handoff`` and ``make signoff``, the
run record and documents, and the recorded figures).

.. code-block:: sh

   git clone <repository> rel && cd rel
   ln -s /var/cache/<empty folder> build
   make THREADS=12 signoff RELEASE=1

Sign-off's own runs used 6 threads for each tile (the two side by side) and 8 for each top
(``SIGNOFF_TILE_JOBS`` and ``SIGNOFF_JOBS``, the defaults).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - started
     - took
   * - synthesis, layout and hand-off views of all four configurations
     - 12:12
     - 18 min
   * - ``spg_tile`` and ``spg_tile_b`` whole runs, side by side
     - 12:30
     - 28 min
   * - ``spg_engine`` whole run
     - 12:58
     - 63 min
   * - ``spg_engine_b`` whole run
     - 14:05
     - 67 min
   * - target checks, flat timing, hand-off checks of both levels
     - 15:12
     - 17 min

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
     - setup at SS (ps)
     - hold at FF (ps)
     - power at TT (mW)
     - record check
   * - ``spg_tile``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +47.7
     - +8.9
     - 101
     - 19 of 19 figures within 2% of the recorded run
   * - ``spg_tile_b``
     - SIGNOFF PASS
     - 30 passed (frozen 10 of 10); not applicable: antenna, rebuilt, levels, faults
     - +47.7
     - +8.9
     - 101.01
     - 19 of 19
   * - ``spg_engine``
     - SIGNOFF FAIL
     - 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
     - +19.1
     - +7.3
     - 512.4
     - 20 of 20
   * - ``spg_engine_b``
     - SIGNOFF FAIL
     - 30 passed (frozen 10 of 10); failed: ir; not applicable: antenna, rebuilt, faults
     - +19.1
     - +7.3
     - 512.4
     - 20 of 20

Every figure that the runs print (cells, die, core and cell area, wire length, power, slack, timed and
excepted endpoints, the bench's throughput) equals the one of Sign-off 6 to the last digit printed.

The tops' FAIL is the static IR drop alone, the check that the recorded runs gave as open under the rows
``spg_engine:ir`` and ``spg_engine_b:ir`` of ``signoff/pending``: a release run fails what is open. The
``tool:`` rows were tried again in these runs, as they stand. Sign-off still draws each tile's whole power
at one terminal at the tile's centre: ``ir/VDD.voltage.csv`` of the stepping-A run has the row
``u_tile0,VDD,M1,84.9420,74.3370,0.665825``, and the drop is 4.8821% on VDD (34.2 mV at u_tile0, 84.942,
74.337) and 4.9646% on VSS (34.8 mV at u_tile0, 84.942, 73.953) against 2%, the figures of Sign-off 6;
stepping B's run gives 4.8823% and 4.9646% at the same points. The
project's own check (``make ir-own``, run record Top IR drop 1) stands in: 1.07% on VDD and 0.95% on VSS
at the top, 1.75% with the tile's own drop.

Mutants
-------

Both tiles' mutant checks pass with the two survivors of earlier runs (``g_lane[1].u_lane.add_valid``
stuck at 0 in the issue check's busy flag, and ``u_ports.core_rst_n`` stuck at 1 in lane 0's add-valid
reset; design review R25 and R26). The top's passes with the survivors of design review R28.

Hand-off
--------

After the sign-off runs ``make signoff`` ran the project's own checks on the release build, and each
passed: the target checks (SLVT share, spares, outline and channels, scan shift, B-request latency of 6
cycles uncontended, X-propagation), flat timing of the top with its four tiles (func: setup +28.5 ps at SS,
hold +9.3 ps at FF; shift: +674.0 ps and +9.3 ps; the port registers within 14.5 ps of their mean), and the
hand-off check of each level, which times the handed-off SDC on the handed-off netlist and SPEF (tile:
setup 38.89 ps against 38.57 in the final stage, hold 9.23 against 9.23; top: 3.34 against 3.51 and 7.84
against 7.90). ``make signoff`` then ended with ``not signed off: signoff_spg_engine signoff_spg_engine_b``
and exit status 1, as the tops' verdicts ask.

The hand-off folders of the release build were compared with those of Sign-off 6's build by
``scripts/compare_handoff.py`` (``make handoff-compare``, added after ee19514 at c9317dc): PASS, 48 files
compared, 0 differ. The four GDS files differ only in the date stamps of their library and structure
headers (191 records in each tile's, 228 in each top's); every other file is equal byte for byte. The
clean checkout of f3d10a6 that built the hand-off folders in Sign-off 6 gives the same result. The
comparison's own test passes a copy of the tile's GDS with one date stamp changed and fails one with one
point moved by one database unit.

Excerpt of the stepping-B top's run:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 561 s
   PASS  electrical   13 of 13 items passed, 1030 s
   PASS  slack        39 of 39 items passed, 1037 s
   PASS  lvs          7 of 7 items passed, 1249 s
   FAIL  ir           0 of 2 items passed, 2355 s
           fail drop/VDD: 4.8823 % (at most 2), 34.2 mV at u_tile0 (84.942, 74.337) [open: tool: ...]
           fail drop/VSS: 4.9646 % (at most 2), 34.8 mV at u_tile0 (84.942, 73.953) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  routing      5 of 5 items passed, 3609 s
   PASS  drc          3 of 3 items passed, 4257 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL spg_engine_b (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

What stays open
---------------

- The tops' static IR drop in sign-off's check, under its ``tool:`` rows, which makes both tops' release
  runs SIGNOFF FAIL. No grid change was made for it, since the own check passes with margin.
- The two surviving tile mutants above, and the four of the top (design review R25, R26 and R28).
- The short-reset fault of design review R27 (``spg_engine_short_reset`` in ``signoff/pending``).

After the release: GDS without dates
------------------------------------

Since the release, ``scripts/merge_gds.py`` writes no dates into the GDS headers. Its merge of the release
build's tile, run twice a minute apart, gave two files equal byte for byte, and equal to the released
``spg_tile.gds`` record for record but the 191 date stamps, which it writes as zeros. Sign-off's LVS and
DRC on that GDS, with the rest of the release build's tile:

.. code-block:: sh

   signoff run signoff/spg_tile.toml -D build=<copy with the new GDS> --only lvs,drc -j 4 --out <own folder>

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 171 s
   PASS  drc          3 of 3 items passed, 722 s

No whole sign-off run has been made on a GDS without dates; the released GDS files are the ones with dates.
