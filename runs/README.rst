Runs
====

One row a run that reached a stage worth keeping, newest first. Slack is at the slow corner (SS) in the
``func`` mode, hold at the fast corner (FF), from the flow's own reports unless the row says sign-off.
Overflow is global-route overflow and DRC the router's violation count. The
record of each run that decided something is in the file the last column names.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - size (standard cells, or their area)
     - record
   * - top stepping-D release 3
     - 4e6da45
     - spg_engine_d
     - sign-off, whole run with --release (SIGNOFF PASS; static drop 0.529% VDD, 0.529% VSS)
     - +12.8
     - 0
     - +10.0
     - not reported
     - 0
     - 72,835 synthesized cells
     - the run record Release 3
   * - tile stepping-B release 3
     - 4e6da45
     - spg_tile_b
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Release 3
   * - tile release 3
     - 4e6da45
     - spg_tile
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Release 3
   * - reset settling 1
     - 4ed9eb9
     - spg_engine_d with four spg_tile_b
     - settling time at SS of the 30 registers that sample the core reset's fall, timed flat on the Stepping D 1 build
     - +133.1 with the synchronizer's output held (+66.7 over every path)
     - not reported
     - not timed at FF
     - not reported
     - 0
     - four tiles and the top
     - the run record Reset settling 1
   * - top stepping-D 1
     - 007c9e5
     - spg_engine_d
     - sign-off, whole run with --record (SIGNOFF PASS; static drop 0.529% VDD, 0.529% VSS)
     - +12.8
     - 0
     - +10.0
     - not reported
     - 0
     - 72,835 synthesized cells
     - the run record Stepping D 1
   * - top stepping-C 1
     - 2799d78
     - spg_engine_c
     - sign-off, whole run with --record (SIGNOFF PASS; static drop 0.538% VDD, 0.529% VSS)
     - +43.4
     - 0
     - +7.3
     - not reported
     - 0
     - 7 spare cells used, 16 nets rerouted
     - the run record Stepping C 1
   * - top stepping-B release 2
     - 1dd4a93
     - spg_engine_b
     - sign-off, whole run with --release (SIGNOFF PASS; static drop 0.538% VDD, 0.529% VSS)
     - +43.5
     - 0
     - +7.3
     - not reported
     - 0
     - 72,683 synthesized cells, 64 spare cells used
     - the run record Release 2
   * - top release 2
     - 1dd4a93
     - spg_engine
     - sign-off, whole run with --release (SIGNOFF PASS; static drop 0.538% VDD, 0.529% VSS)
     - +43.6
     - 0
     - +9.5
     - no edge short of tracks
     - 0
     - 72,774 synthesized cells
     - the run record Release 2
   * - tile stepping-B release 2
     - 1dd4a93
     - spg_tile_b
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Release 2
   * - tile release 2
     - 1dd4a93
     - spg_tile
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Release 2
   * - flat port hold 1
     - 84386ea
     - spg_engine with four spg_tile
     - flat timing of the chip ports from three reference pins at FF, on the Sign-off 7 build
     - not timed at SS
     - not timed at SS
     - +6.0 (+24.0 from the top's own mean)
     - not reported
     - 0
     - four tiles and the top
     - the run record Flat port hold 1
   * - top stepping-B sign-off 7
     - 6ce9bab
     - spg_engine_b
     - sign-off, whole run with --record (SIGNOFF PASS; static drop 0.538% VDD, 0.529% VSS)
     - +43.5
     - 0
     - +7.3
     - not reported
     - 0
     - 72,683 synthesized cells, 64 spare cells used
     - the run record Sign-off 7
   * - top sign-off 7
     - 6ce9bab
     - spg_engine
     - sign-off, whole run with --record (SIGNOFF PASS; static drop 0.538% VDD, 0.529% VSS)
     - +43.6
     - 0
     - +9.5
     - no edge short of tracks
     - 0
     - 72,774 synthesized cells
     - the run record Sign-off 7
   * - tile stepping-B sign-off 7
     - 6ce9bab
     - spg_tile_b
     - sign-off, whole run with --record (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Sign-off 7
   * - tile sign-off 7
     - 6ce9bab
     - spg_tile
     - sign-off, whole run with --record (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 73,203 placed cells
     - the run record Sign-off 7
   * - top grid g3
     - 6ce9bab
     - spg_engine
     - route, with the new grid over the tiles (own drop 0.538% / 0.529% terminal, 0.687% / 0.691% instances)
     - +5.5
     - 0
     - +9.5
     - no edge short of tracks
     - 0
     - 120,074 placed cells
     - the run record Top grid over the tiles 1
   * - top stepping-B release 1
     - ee19514
     - spg_engine_b
     - sign-off, whole run with --release (SIGNOFF FAIL: the IR drop, open under its tool: row, fails a release run)
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,683 synthesized cells, 64 spare cells used
     - the run record Release 1
   * - top release 1
     - ee19514
     - spg_engine
     - sign-off, whole run with --release (SIGNOFF FAIL: the IR drop, open under its tool: row, fails a release run)
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,774 synthesized cells
     - the run record Release 1
   * - tile stepping-B release 1
     - ee19514
     - spg_tile_b
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 61,142 synthesized cells, 26 spare cells used
     - the run record Release 1
   * - tile release 1
     - ee19514
     - spg_tile
     - sign-off, whole run with --release (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 60,805 synthesized cells
     - the run record Release 1
   * - top stepping-B sign-off 6
     - 4f2fc41
     - spg_engine_b
     - sign-off, whole run (SIGNOFF OPEN, the IR drop open under its tool: row)
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,683 synthesized cells, 64 spare cells used
     - the run record Sign-off 6
   * - top sign-off 6
     - 4f2fc41
     - spg_engine
     - sign-off, whole run (SIGNOFF OPEN, the IR drop open under its tool: row); a first run, started beside the tile's, failed levels
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,774 synthesized cells
     - the run record Sign-off 6
   * - tile stepping-B sign-off 6
     - 4f2fc41
     - spg_tile_b
     - sign-off, whole run (SIGNOFF PASS); a first run read an old design description
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 61,142 synthesized cells, 26 spare cells used
     - the run record Sign-off 6
   * - tile sign-off 6
     - 4f2fc41
     - spg_tile
     - sign-off, whole run (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 60,805 synthesized cells
     - the run record Sign-off 6
   * - top stepping-B sign-off 5
     - a364a69
     - spg_engine_b
     - sign-off, every check but DRC and mutants, stopped in routing (fails the slew limit on the flag's spine)
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - not reported
     - 0
     - 34 spare cells used
     - the run record Sign-off 5
   * - tile stepping-B sign-off 5
     - a364a69
     - spg_tile_b
     - sign-off, whole run (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 26 spare cells used
     - the run record Sign-off 5
   * - top sign-off 4
     - e1597bf
     - spg_engine
     - sign-off, whole run (SIGNOFF OPEN, the IR drop open under its tool: row)
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,774 synthesized cells
     - the run record Sign-off 4
   * - tile sign-off 5
     - e1597bf
     - spg_tile
     - sign-off, whole run (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 60,805 synthesized cells
     - the run record Sign-off 4
   * - top stepping-B 1
     - 318411f and the change script of this record
     - spg_engine
     - stepping-B change, final, hand-off views, sign-off frozen, routing and slack
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - not reported
     - 0
     - 119,986 standard cells, 34 spare cells used
     - the run record Top stepping B 1
   * - top sign-off 3
     - 318411f
     - spg_engine
     - sign-off, whole run (fails the static IR drop alone)
     - +19.1
     - 0
     - +7.3
     - not reported
     - 0
     - 72,638 synthesized cells
     - the run record Sign-off 3
   * - tile sign-off 4
     - 318411f
     - spg_tile
     - sign-off, whole run (SIGNOFF PASS)
     - +47.7
     - 0
     - +8.9
     - not reported
     - 0
     - 60,805 synthesized cells
     - the run record Sign-off 3
   * - top IR drop 1
     - 9278f26
     - spg_engine with four spg_tile
     - static IR drop, own check on the routed layout
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - 107.8 mW top, 4 x 100.8 mW tiles
     - the run record Top IR drop 1
   * - tile stepping-B 6
     - acf05ca
     - spg_tile
     - both stepping-B changes, sign-off frozen, routing, slack, equiv, rtl and structure
     - +47.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - not reported
     - 0
     - 22 spare cells used
     - the run record Stepping B 6
   * - tile stepping-B 5
     - 3742f17
     - spg_tile
     - stepping B hand-off views, sign-off frozen, routing and slack
     - +47.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - not reported
     - 0
     - 13 spare cells used
     - the run record Stepping B 5
   * - closure 1
     - 318411f
     - spg_tile and spg_engine
     - final, clock trees and flat timing in both modes
     - +38.6 and +3.5 (flat +28.5)
     - 0
     - +9.2 and +7.9 (flat +9.3)
     - not reported
     - 0 and 0
     - same layout as hand-off 1
     - the run record Closure 1
   * - hand-off 1
     - 9278f26
     - spg_tile and spg_engine
     - final, GDS, hand-off views
     - +38.6 and +3.5
     - 0
     - +9.2 and +7.9
     - not reported
     - 0 and 0
     - 73,203 and 119,986 cells
     - the run record Hand-off 1
   * - tile stepping-B 3
     - 9278f26
     - spg_tile
     - ECO on the routed tile, proved equal to the patched RTL
     - +49.2
     - 0
     - +9.3
     - not reported
     - 0
     - 13 spare cells used
     - the run record Stepping B 3
   * - flat timing 2
     - 72d3d65
     - spg_engine with four spg_tile
     - flat timing, routed
     - -6.2
     - -6.2
     - +5.6
     - not reported
     - 0
     - four tiles and the top
     - the run record Flat timing 2
   * - top sign-off 2
     - 72d3d65
     - spg_engine
     - sign-off, whole run
     - -16.9
     - -16.9
     - passes
     - not reported
     - 0
     - 72,766 synthesized cells
     - the run record Sign-off 2
   * - tile sign-off 3
     - 72d3d65
     - spg_tile
     - sign-off, whole run (SIGNOFF PASS)
     - +40.3
     - 0
     - +4.7
     - not reported
     - 0
     - 11,435 um2
     - the run record Sign-off 2
   * - tile stepping-B 2
     - 72d3d65
     - spg_tile
     - ECO on the routed tile
     - +44.0
     - 0
     - +5.2
     - not reported
     - 0
     - 13 spare cells used
     - the run record Stepping B 2
   * - tile sign-off 2
     - b7850a7
     - spg_tile
     - sign-off, whole run
     - +31.6
     - 0
     - +8.5
     - not reported
     - 0
     - 11,512 um2
     - the run record Sign-off 1
   * - top route 1c
     - 953e602
     - spg_engine
     - final, GDS
     - +1.9
     - 0
     - +9.9
     - 4,313 gcells over 75%
     - 1
     - 122,353 cells
     - the run record Top route 1
   * - top route 1b
     - 8065971
     - spg_engine
     - final, GDS
     - +1.1
     - 0
     - +9.1
     - 5,939 gcells over 75%
     - 1
     - 136,066 cells
     - the run record Top route 1
   * - top route 1a
     - a8da550
     - spg_engine
     - final, GDS
     - -64.8
     - -6,663
     - -1.9
     - 2,327 gcells over 75%
     - 1
     - 120,420 cells
     - the run record Top route 1
   * - tile route 1b
     - 953e602
     - spg_tile
     - final, GDS
     - +24.4
     - 0
     - +6.4
     - none reported
     - 0
     - 72,206 cells
     - the run record Tile route 1
   * - tile route 1a
     - a8da550
     - spg_tile
     - final, GDS
     - +33.5
     - 0
     - +6.0
     - none reported
     - 0
     - 87,992 cells
     - the run record Tile route 1
   * - tile stepping-B trial
     - f934b73
     - spg_tile
     - ECO on the routed tile
     - +32.0 (issue check)
     - 0
     - +4.6
     - not run
     - 0
     - not changed
     - the run record Tile stepping-B trial 1
   * - flat timing 1
     - 99a8821
     - spg_engine with tiles
     - flat, top estimated
     - -324.1
     - -45,821
     - -35.0 (SS), -60.3 (FF)
     - not applicable
     - not applicable
     - not applicable
     - the run record Flat timing 1
   * - top place 1
     - 92f34c0
     - spg_engine
     - placed
     - -35.3
     - -1,063
     - not timed
     - not run
     - not run
     - 16,080 um2
     - the run record Top placement 1
   * - tile place 2
     - 99726be
     - spg_tile
     - routed
     - +27.4
     - 0
     - +6.5
     - none reported
     - 0
     - 12,610 um2
     - the run record Tile placement 2
   * - tile place 1
     - 2d1e3e7
     - spg_tile
     - placed
     - +45.9
     - 0
     - not timed
     - not run
     - not run
     - 9,415 um2 (synthesis)
     - the run record Tile placement 1
