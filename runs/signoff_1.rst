Sign-off 1: the tile's first whole run and the top's layout, timing and decks
============================================================================

The tile's whole run read the routed tile of the flow at commit b7850a7 (RTL of 3553715, ``LANES`` = 2), with
``--record``, in about 34 minutes on six cores. The top ran every check but the function group on its routed
layout of commit 8c23dd1, built in a second build folder on the same tile views (``-D build=build/lead``).

Tile
----

Every check passed but one, so the verdict was SIGNOFF FAIL::

   SIGNOFF FAIL spg_tile (not signed off): 26 passed; failed: design; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   fail macros: 3 macros of the RTL are missing from "macros": fakeram_256x128, fakeram7_256x32, fakeram7_64x256

The bench tests the tile where it stands in the engine, so its design description must also name the top's
own SRAMs. A first attempt of the run had failed its bench, coverage, gate simulation, power, IR drop and
mutant checks for the same reason, since those models were missing, and its structure check on the spare
outputs and the unused bits of each column index. Both were mended in the sign-off configuration and the
design description, and the design check then passed alone. A whole run on the mended description has not
been made yet, so the tile is not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - +31.6 ps, +8.5 ps
   * - clock latency, skew, port-register skew
     - 231 ps, 22 ps, 7.6 ps
   * - placed cells, utilization with fill
     - 74,473, 65.0%
   * - power in the workload, static IR drop
     - 100.2 mW, 0.68% (limit 1.0%)
   * - router violations, DRC stock markers not judged
     - 0, 29,445 in 11 rules
   * - lines, branches, mutants caught
     - 100%, 99.7%, 96.7%

The power and the drop of the SRAMs rest on their typical-only views and the power the limits give each
macro, so both are estimates. DRC ran on 51 of the die's 255 windows. Two mutants survived the tile's draw
(a lane's add-valid bit in the issue check's busy flag, and the reset of a lane's add-valid register), both
above the bar.

Top
---

The top's run covered lock, design, size, structure, crossings, equivalence, the RTL comparison,
placement, macros, grid, routing, DRC, LVS and every timing check, but not the bench, coverage, mutants,
gate simulation, power and IR drop. Its first attempt failed structure on the burst fields that never
change and the response and address bits that the top does not read, and crossings on entries that the
configuration did not yet have (the register handshake, the held data, both resets and the scan inputs).
Both are now listed with their reasons in the configuration and have not been run again. The top's own
function checks run in CI on every landing (bench, coverage, mutants), and its gate simulation, power and
IR drop have not been run.
