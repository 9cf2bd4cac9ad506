Stepping C 1
============

Stepping C of the top was made on stepping B's routed top of the release 1.1 build (a clean clone of
1dd4a93, run record Release 2), whose databases are byte for byte those that the current flow writes. The
change is ``eco/spg_engine_c.tcl`` for the RTL of ``eco/spg_engine_c_reset.patch`` (design review R27), at
commit 2799d78. The build's other levels and steppings were not made again.

.. code-block:: sh

   make BUILD_ROOT=$R THREADS=8 LEVEL=spg_engine spg_engine_c
   make BUILD_ROOT=$R THREADS=8 LEVEL=spg_engine STEPPING=c final handoff-level signoff-inputs
   make BUILD_ROOT=$R THREADS=8 LEVEL=spg_engine spg_engine_c-timing spg_engine_c-equivalence \
     spg_engine_c-equivalence-test spg_engine_c-clock-wires-check spg_engine_c-base-layers-check \
     spg_engine_c-spares-left spg_engine_c-scan-check
   make BUILD_ROOT=$D THREADS=4 spg_engine_c-bench
   signoff run signoff/spg_engine_c.toml -D build=$R -D tile=$R/spg_tile_b -j 8 --record

``$R`` is the release 1.1 build and ``$D`` a build folder of its own. The targets that take the other
levels' GDS ran with make's ``-o`` on those files, since the checkout's files are newer than the build's.
Sign-off's levels check looks for the tile's own run under the checkout's ``build/signoff``, so the first
whole run failed that check alone (``spg_tile: no run of its own has judged this GDS``), and took the tile's
power as zero (108.3 mW). Links there to the release run's tile runs in ``$R/signoff`` gave the second
whole run, recorded here.

Cause
-----

With the port gate of R27 alone, 5 of 12 seeds of ``+test=short_reset`` wrote a C byte twice in the next
job. The tiles clear their port registers two edges after ``tile_rst_n``, and a pulse between two edges
reset the top's units at two edges only, so the write merge's ready from before its reset let tile 1's
drain pop a beat at the third edge after the fall, which the merge took once out of reset. The design
review's R27 traces it register by register and edge by edge. The pipeline gate gives every unit three
reset edges, as a pulse across an edge does.

Change
------

In stepping B's netlist the masters' port logic takes the synchronizer output both ways: ``core_reset_n``
(the inverter ``_075888_``) at the read master's AND gate and at a buffer that carries it 108 um east to
the write master, and the test-mode multiplexer's inverted output at the read-ready gate and, through a
buffer, at a write-address gate. The script finds these nets from ``reset_stage`` and ``csr_rst_n`` and stops
on any other pattern.

.. list-table::
   :header-rows: 1

   * - signal
     - spare
     - location (um)
     - takes over
   * - ``port_enable`` (read master)
     - ``spare_11_9_cell4``, NOR2x2
     - 255.7, 302.8
     - ``_075895_/A``, from ``core_reset_n``
   * - ``port_enable`` (write master)
     - ``spare_11_13_cell16``, AO22x2
     - 363.6, 303.3
     - ``load_slew25833/A``, from ``core_reset_n``
   * - inverted ``port_enable``
     - ``spare_11_9_cell12`` and ``spare_11_13_cell12``, INVx4
     - 255.8, 303.1 and 362.7, 303.1
     - ``_075896_/B`` and ``_088612_/A1``, from the multiplexer's output and its buffer
   * - ``csr_rst_n`` repeated, true and inverted
     - ``spare_10_11_cell13`` and ``spare_11_11_cell12``, INVx4
     - 309.3, 276.1 and 309.3, 303.1
     - the gates' ``csr_rst_n`` inputs
   * - ``pipeline_in``
     - ``spare_11_11_cell16``, AO22x2
     - 309.7, 301.7
     - ``_087970_/B`` and ``hold46104/A``, from the inverter ``_087946_``

Seven spares are used and 16 nets rerouted, with no router violation, no antenna violation and no unrouted
net. The top keeps 2,475 of its 2,546 spares, with an unused one of every kind within 34.3 um of every
point of its core outside the tiles and macros.

Layouts before this one
-----------------------

Each layout took 15 s to route and under a minute through fill and timing. All but the last two left the
two gates on the multiplexer's inverted output alone, which the list of the new gates' endpoints showed
(``axi_rd_rready`` was missing from it), so their slacks leave out the read ready. Slack at SS in the flow's timing of the final stage.

.. list-table::
   :header-rows: 1

   * - layout
     - ``axi_wr_bready``
     - ``axi_rd_arvalid``
     - what limited it
   * - stepping B
     - +91.3
     - +78.4
     - (the top's worst path, ``u_dispatcher.c1_range``, +35.9)
   * - one NOR2 for both port loads, a NOR2 for the pipeline on the multiplexer
     - -0.2
     - -20.7
     - the NOR2 drove 108 um, and the multiplexer 70 um more
   * - the same with an inverter pair to the east load, an AO22 for the pipeline
     - +24.3
     - +49.8
     - two inverters on the write master's path
   * - a NOR2 a port load, the east one on the multiplexer's buffer, ``csr_rst_n`` from its flop
     - not timed
     - +20.5
     - ``csr_rst_n``'s flop drove 172 um, 311.8 ps slew against 320 ps
   * - the same with an inverter pair repeating ``csr_rst_n``, and the inverted loads
     - +29.3
     - +60.0
     - the buffer and the NOR2 on the write master's path
   * - this layout: an AO22 on ``core_reset_n`` for the east load
     - +33.0
     - +60.3
     - the AO22 after stepping B's inverter

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence with the patched RTL (``make spg_engine_c-equivalence``)
     - equal, 25 s
   * - stepping B's top against stepping C's RTL (``make spg_engine_c-equivalence-test``)
     - not equal, as it must be (108 s)
   * - clock nets against stepping B (``make spg_engine_c-clock-wires-check``)
     - 1,716 compared, 0 differ
   * - layers through M1 and placements against steppings B and A (``make spg_engine_c-base-layers-check``)
     - pass against both, 0 moved, 0 removed, 0 added, 0 XOR shapes (366 s and 365 s)
   * - scan shift (``make spg_engine_c-scan-check``), stepping B's tile and stepping C's top
     - 4 and 20 chains pass
   * - bench (``make spg_engine_c-bench``, 2 min 32 s)
     - the ten runs, ``column_flag``, ``lane_priority`` and ``+test=short_reset`` at seeds 1 to 12 pass on
       stepping C; ``+test=short_reset`` fails at seed 1 on steppings A and B
   * - worst slew on a changed net at SS (flow)
     - 98.7 ps (``_020568_``, limit 320 ps)
   * - hold into the reset pipeline at FF (flow)
     - +59.5 ps (``csr_rst_n``), both modes
   * - frozen nets against stepping B (sign-off)
     - the 16 rerouted nets, which the configuration excepts

The gates' endpoints are register data and scan inputs, clock-gate enables and the five AXI valid and
ready outputs, so no recovery or removal check changes.

Sign-off's whole run, 77 min at ``-j 8``::

   PASS  bench        16 of 16 items passed (run/test=short_reset: BENCH PASS)
   PASS  frozen       10 of 10 items passed (layer/M1: frozen.except allows 16 changes)
   PASS  mutants      2 of 2 items passed (28 of 30 caught, 18 of 20 in control logic)
   PASS  ir           drop/VDD 0.538 %, drop/VSS 0.52929 % (at most 2)
   figures: power_mw=512.36 setup_slack_ns=0.043385 hold_slack_ns=0.007284 exceptions=16
   SIGNOFF PASS spg_engine_c: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutants that survive are those of the engine's own draw, 4, 9, 104 and 105 (design review R28).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - stepping B
     - stepping C
   * - ``+test=short_reset`` seeds passed
     - 0 of 12
     - 12 of 12
   * - setup at SS (sign-off, both modes)
     - +43.5 ps
     - +43.4 ps
   * - hold at FF (sign-off)
     - +7.3 ps
     - +7.3 ps
   * - worst slew on a changed net at SS (flow)
     - 
     - 98.7 ps
   * - top spares left
     - 2,482 of 2,546
     - 2,475 of 2,546
   * - nets excepted under ``[frozen]``
     - 95, against stepping A
     - 16, against stepping B

Not run
-------

The release run of all five configurations from a clean checkout has not been made, nor whole runs of the
other four at this commit. The functional constraints gained a comment on the reset ports' false path, so
the hand-off SDC files of every stepping, which copy the constraints' lines, differ from release 1.1's in
those lines; the layouts of steppings A and B are not changed. ``make ci`` passed on a clean clone of
2799d78 (8 passed, 0 failed, 33 min). Metastability in the reset pipeline was not simulated, and the settling time
of its flops into the register front end was not computed (design review R32).
