Sign-off 7: the new top grid, both steppings of both levels at one commit
=========================================================================

Both steppings of both levels were judged by whole sign-off runs of commit 6ce9bab, with sign-off 1.6d and
``--record``, in one build folder. The commit carries the top's new grid over the tiles (run record Top
grid over the tiles 1), stepping B of the top made again on it, and its frozen exceptions. The RTL, the
tile, the outlines and every locked limit are those of release 1.0. A fresh clone of 6ce9bab with
``build`` a link to an empty folder ran:

.. code-block:: sh

   make THREADS=12 signoff

That builds every level and stepping through the flow and its hand-off views (13 minutes), runs both
tiles' whole runs side by side with 6 threads each (31 minutes), then each top's with 8 (66 and
63 minutes), and then the project's own checks (14 minutes), 3 hours 7 minutes in all. Every final DEF of the
build equals that of the trial build from which the grid's figures were taken. The project's CI (``make
ci``) passed on a clean clone of e7349b8, which adds only the own drop check and documents to 6ce9bab: 8
passed, 0 failed, in 34 minutes beside these runs.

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
     - 101.0
   * - ``spg_tile_b``
     - SIGNOFF PASS (29 passed, frozen among them; not applicable: antenna, rebuilt, levels, faults,
       record)
     - +47.7
     - +8.9
     - 0.678%
     - 101.0
   * - ``spg_engine``
     - SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
     - +43.6
     - +9.5
     - 0.538% VDD, 0.529% VSS
     - 512.4
   * - ``spg_engine_b``
     - SIGNOFF PASS (30 passed, frozen among them, 10 of 10; not applicable: antenna, rebuilt, faults, record)
     - +43.5
     - +7.3
     - 0.538% VDD, 0.529% VSS
     - 512.4

The record check is not applicable in a run that writes the record. The tiles' recorded figures are those
of Sign-off 6, and the tops' changed as ``runs/signoff.csv`` shows: setup from +19.1 to +43.6 ps (stepping
B +43.5 ps), hold from +7.3 to +9.5 ps (stepping B +7.3 ps), cell area from 17,915.5 to 17,957.3 um2, and
power 512.4 mW before and after. The top's placement, clock tree and routing were rebuilt with the grid,
and the setup path that bounded release 1.0 now has more slack. The worst setup path is now
``u_dispatcher.walk_index[1]`` into the read master's clock gate enable.

::

   PASS  ir           2 of 2 items passed, 1775 s
           note: static, with ideal supplies: VDD over its 126 pin shapes on M9; VSS over its 126 pin shapes on M9
   drop/VDD 0.538 % (at most 2), 3.77 mV at clkbuf_3_0_0_clk (295.92, 193.05)
   drop/VSS 0.52929 % (at most 2), 3.71 mV at u_tile0 (84.942, 73.953)
   ir/VDD.voltage.csv  u_tile0,VDD,M1,84.9420,74.3370,0.696293   (the same at u_tile1 to u_tile3)
   SIGNOFF PASS spg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each tile was drawn with the 101 mW of its own run at its terminal, as before, and the terminal now reads
3.71 mV (0.530%) on both rails, where release 1.0 read 4.88% and 4.96%. The worst point on VDD is now the
top's own clock buffer in the spine.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ee19514)
     - release 1.1 (6ce9bab)
   * - sign-off's static drop of the top, VDD / VSS
     - 4.88% / 4.96%, at u_tile0's terminal
     - 0.538% / 0.529%
   * - own check, tiles at their terminals, VDD / VSS
     - 4.879% / 4.961%
     - 0.538% / 0.529%
   * - own check, tiles under their instances, VDD / VSS, and with the tile's own drop
     - 4.538% / 3.939%, 5.216%
     - 0.687% / 0.691%, 1.369%
   * - worst current over the tiles, terminal case
     - M6 22.1 mA/um, V6 0.439 mA a cut
     - M6 1.64 mA/um, V8 0.243 mA a cut
   * - M7 tracks over a tile given to the grid
     - 360 of 2,587 (13.9%)
     - 616 of 2,587 (23.8%)
   * - top's setup at SS / hold at FF (sign-off)
     - +19.1 / +7.3 ps
     - +43.6 / +9.5 ps
   * - flat timing of the engine, func setup / hold
     - +28.5 / +9.3 ps
     - +49.2 / +6.0 ps
   * - router violations, nets open or shorted
     - 0, 0
     - 0, 0
   * - global route
     - no edge short of tracks (log not kept)
     - no edge short of tracks, 2,603 tracks over the adjusted capacity on 2,511 edges
   * - supply pins a net on M9
     - 32, 1.6 um every 21.6 um
     - 126, 0.48 um every 5.508 um

Stepping B
----------

Stepping B's top was made again by its change script on the new stepping A. It is proved equal to the
patched RTL, moves no cell and no clock wire (1,716 clock nets compared, 0 differ), changes nothing
through M1, routes 117 nets with no router violation and no unrouted net, and its worst slew on a changed
net is 167 ps at SS against 320 ps (``_025712_`` into ``spare_10_10_cell3``). Its grid and supply pins are
byte for byte stepping A's. The frozen exceptions are the 95 nets that sign-off's frozen check finds with
changed V1 cuts (run record Top grid over the tiles 1).

Own checks
----------

The project's own checks after the runs (``make signoff``) all passed: the target checks (SLVT share
0.6% in the tile and 3.1% in the top, spare area 3.24% and 2.34% with every point within 31.4 and 32.7 um
of a group, spare pins 1.8 to 1.9 um from their flops, the outline 2.199:1 with channels of 10.69 um, the
scan chains, the uncontended B latency of 6 cycles and both X-propagation checks), flat timing of the
engine and the hand-off checks of both levels.

::

   PASS  flat setup at func SS: WNS 49.2 ps, TNS 0.0 ps
   PASS  flat hold at func FF: WNS 6.0 ps, TNS 0.0 ps
   hold_worst at func FF:
          6.0  u_axi_rd.u_address.out_data[6]$_DFF_P_  ->  axi_rd_araddr[2] (output port clocked by clk)
          8.5  u_axi_rd.u_address.out_data[5]$_DFF_P_  ->  axi_rd_araddr[1] (output port clocked by clk)

Flat hold at FF fell from +9.3 to +6.0 ps, 3.3 ps, which is 0.3 ps more than the 3 ps that the grid change
was allowed to cost. The worst path is an output of the read address port, whose hold sign-off's timing of
the top gives as +42.3 ps (``output_hold/func/FF``). The rebuilt clock tree moved that register's clock
arrival, and why the flat run and sign-off differ by 36 ps on that port has not been found. No fix was
made in this release.

Left out
--------

- This is a recorded run, not the release run. ``make signoff RELEASE=1`` from a clean checkout of the
  commit that holds these recorded figures has not been run.
- The M7 slivers at the east edge of the core and the grid script's fixed pin pitch stay (design review
  G3 and G5).
