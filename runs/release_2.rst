Release 2: release 1.1 by make signoff with the release bars from a clean checkout
==================================================================================

Release 1.1 is commit 1dd4a93. Its release run took a fresh clone of that commit, with ``build`` a link to
an empty folder, through every level and stepping of the flow and then through the whole sign-off run of
each configuration with sign-off 1.6d and ``--release``. A release run applies the release bars, so
nothing may be open, and compares each run's main figures with ``runs/signoff.csv``, which holds the
recorded runs of Sign-off 7 at 6ce9bab. The commits between 6ce9bab and 1dd4a93 change only the project's own
drop check, documents, run records and the recorded figures.

.. code-block:: sh

   git clone <repository> rel && cd rel && git checkout 1dd4a93
   ln -s /var/cache/<empty folder> build
   make THREADS=12 signoff RELEASE=1

Sign-off used 6 threads for each tile run (the two side by side) and 8 for each top run, the defaults. The
continuous-integration checks of a later commit ran beside the first 36 minutes of the run, which slowed
the top's stepping-A run.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - started
     - took
   * - synthesis, layout and hand-off views of all four configurations
     - 02:42
     - 11 min
   * - ``spg_tile`` and ``spg_tile_b`` whole runs, side by side
     - 02:54
     - 33 min
   * - ``spg_engine`` whole run
     - 03:27
     - 73 min
   * - ``spg_engine_b`` whole run
     - 04:40
     - 80 min
   * - target checks, flat timing, hand-off checks of both levels
     - 06:00
     - 19 min

The whole run took 3 h 36 min, with a peak of 25.5 GB in one process.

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
     - static drop
     - record check
   * - ``spg_tile``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - +47.7
     - +8.9
     - 101.00
     - 0.678%
     - 19 of 19 figures as recorded
   * - ``spg_tile_b``
     - SIGNOFF PASS
     - 30 passed (frozen 10 of 10); not applicable: antenna, rebuilt, levels, faults
     - +47.7
     - +8.9
     - 101.01
     - 0.678%
     - 19 of 19
   * - ``spg_engine``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +43.6
     - +9.5
     - 512.36
     - 0.538% VDD, 0.529% VSS
     - 20 of 20
   * - ``spg_engine_b``
     - SIGNOFF PASS
     - 31 passed (frozen 10 of 10); not applicable: antenna, rebuilt, faults
     - +43.5
     - +7.3
     - 512.36
     - 0.538% VDD, 0.529% VSS
     - 20 of 20

Every figure that the runs print (cells, die, core and cell area, wire length, power, slack, timed and
excepted endpoints, the bench's throughput) equals the one of Sign-off 7 to the last digit printed, and
each mutant check leaves the same survivors (tile 15 and 101, tile stepping B 16 and 101, top 4, 9, 104
and 105 in both steppings; design review R25, R26 and R28). Sign-off's drop check of the top reads::

   PASS  ir           2 of 2 items passed, 2222 s
   drop/VDD: 0.538 % (at most 2), 3.77 mV at clkbuf_3_0_0_clk (295.92, 193.05)
   drop/VSS: 0.52929 % (at most 2), 3.71 mV at u_tile0 (84.942, 73.953)

``make signoff`` then ran the project's own checks on the release build, and each passed: the target
checks (SLVT share, spares, outline and channels, scan shift, B-request latency of 6 cycles uncontended,
X-propagation at both levels), flat timing of the top with its four tiles (func: setup +49.2 ps at SS,
hold +6.0 ps at FF; shift: +691.7 ps and +6.0 ps; the port registers within 26.8 ps of their mean at FF
and 31.7 ps at SS), and the hand-off check of each level (tile: setup 38.89 ps against 38.57 in the final
stage, hold 9.23 against 9.23; top: 5.25 against 5.38 and 9.53 against 9.56). It ended with ``every level
SIGNOFF PASS and every own check passed`` and exit status 0.

Hand-off
--------

``make handoff-compare`` compared the hand-off folders of the release build with those of the Sign-off 7
build: PASS, 52 files compared, 0 differ. The four GDS files are equal byte for byte, since the GDS merge
writes no dates, and so are the four ``SHA256SUMS`` lists, which the comparison leaves out and which were
compared with ``cmp``.

The GDS files of release 1.1 (SHA-256):

.. code-block:: text

   f35b6c53d9b94d0a0f598e996b031b9029019a859c420a4e0f5d7fcbc66a175f  spg_tile/spg_tile.gds
   f7454d424f3a274cd3bf66c1682bc3e6d403295bbef0baf314ec64a76c4f79c2  spg_tile_b/spg_tile.gds
   060afeff4b02d574bd8ffb521cd9668b23d3e66d905b5a1c1f35586deb1dc23d  spg_engine/spg_engine.gds
   fe0252aad52bcd66bd7a7cdf7fbfab4c9c4437922c33b25adc9e42f6e4cb3d99  spg_engine_b/spg_engine.gds

Left out
--------

- The flat hold at FF of +6.0 ps stays 3.3 ps below release 1.0's +9.3 ps, 0.3 ps beyond the 3 ps that
  the grid change was allowed to cost (run record Flat port hold 1).
- Design review G3 (M7 slivers at the east edge of the core) stays as released.
