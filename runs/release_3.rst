Release 3: release 2.0 by make signoff with the release bars from a clean checkout
==================================================================================

Release 2.0 is commit 4e6da45: stepping D of the top with stepping B of the tile, and the tile's stepping
A, whose layout stepping B changes. Its release run took a fresh clone of that commit, with ``build`` a
link to an empty folder, through every level and stepping that ``make signoff`` builds and then through the
whole sign-off run of each configuration with sign-off 1.6d and ``--release``. A release run applies the
release bars, so nothing may be open, and compares each run's main figures with ``runs/signoff.csv``, which
holds the recorded runs of Stepping D 1 at 007c9e5. The commits between 007c9e5 and 4e6da45 change only
documents, pictures, run records and the recorded figures.

.. code-block:: sh

   git clone <repository> rel && cd rel && git checkout 4e6da45
   ln -s /var/cache/<empty folder> build
   make THREADS=12 signoff RELEASE=1

Sign-off used 6 threads for each tile run (the two side by side) and 8 for the top run, the defaults.
Beside the tiles' runs, the project's own drop check and the reset settling report ran on the Stepping D 1
build (run records Stepping D 1 and Reset settling 1), 4 threads at a time. The peak memory was not
measured.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - started
     - took
   * - synthesis, layout and hand-off views of all three configurations
     - 09:27
     - 10 min
   * - ``spg_tile`` and ``spg_tile_b`` whole runs, side by side
     - 09:37
     - 44 min
   * - ``spg_engine_d`` whole run
     - 10:21
     - 91 min
   * - target checks, flat timing, hand-off checks, equivalence and stepping D's bench and reset probes
     - 11:52
     - 25 min

The whole run took 2 h 50 min and ended with exit status 0.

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
     - 100.98
     - 0.678%
     - 19 of 19 figures as recorded
   * - ``spg_tile_b``
     - SIGNOFF PASS
     - 30 passed (frozen 10 of 10); not applicable: antenna, rebuilt, levels, faults
     - +47.7
     - +8.9
     - 100.98
     - 0.678%
     - 19 of 19
   * - ``spg_engine_d``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - +12.8
     - +10.0
     - 511.51
     - 0.529% VDD, 0.529% VSS
     - 20 of 20

Every figure in the three reports (``report.json``) equals the one of the Stepping D 1 build but the RTL
simulation's run time, and each mutant check leaves the same survivors (tile 15 and 101, tile stepping B
16 and 101, top 4, 9, 104 and 105; design review R25, R26 and R28). The top's run reads::

   PASS  slack        39 of 39 items passed, 1700 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 5455 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS spg_engine_d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` then ran the project's own checks on the release build, and each passed: the target
checks (top SLVT 2.1%, spares 2.37% and within 32.7 um, outline 699.0 x 317.8 um, channels 10.69 um, 20
scan chains shift, B-request latency 6 cycles uncontended, X-propagation at both levels, and the tile's),
flat timing of the top with its four tiles (func: setup +25.4 ps at SS, hold +9.3 ps at FF; shift: +646.7
ps and +9.3 ps), the hand-off check of each level (tile: setup 38.89 ps against 38.57 in the final stage,
hold 9.23 against 9.23; top: 11.66 against 10.80 and 10.00 against 9.99), equivalence of the routed top
with stepping D's RTL (proved in 22 s, and the copy with one gate changed at ``axi_rd_arvalid`` found not
equal), stepping D's bench (every run passes on stepping D, and the three runs of its mends fail on stepping C,
as listed) and the 33 reset-probe runs (every outcome as listed, the runt and test-mode probes failing as
design review R30 and R31 give). It ended with ``every level SIGNOFF PASS and every own
check passed``.

Hand-off
--------

``make handoff-compare REFERENCE=<Stepping D 1 build>/handoff`` compared the hand-off folders of the release
build with those of the Stepping D 1 build: PASS, 40 files compared, 0 differ. The three ``SHA256SUMS``
lists, which the comparison leaves out, were compared with ``cmp`` and are equal. The tile's two GDS files
are those of release 1.1 byte for byte.

The GDS files of release 2.0 (SHA-256):

.. code-block:: text

   f35b6c53d9b94d0a0f598e996b031b9029019a859c420a4e0f5d7fcbc66a175f  spg_tile/spg_tile.gds
   f7454d424f3a274cd3bf66c1682bc3e6d403295bbef0baf314ec64a76c4f79c2  spg_tile_b/spg_tile.gds
   67db8b4929194ef8876c7976e645a0695b56725aa538b06e0f64cc6eb361b193  spg_engine_d/spg_engine.gds

The continuous-integration checks (``make ci``) passed on a clean clone of 4a888ac, which adds the reset
settling report and documents to 4e6da45: 8 passed, 0 failed, in 29 minutes.

Left out
--------

- Steppings A to C of the top were not built: they are not part of release 2.0. Release 1.1 delivered
  steppings A and B, and stepping C had no release.
- The open items of the README stand as they were: design review R30, R31 and R33, R37 to R39, the
  surviving mutants (R25, R26, R28), the narrow M7 pieces of G3 and the locked planned-cell row.
