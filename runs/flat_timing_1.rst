Flat timing 1: the top and its four tiles after the top's clock tree
====================================================================

The design at commit eb1e6cc was built from a clean export of that commit, with the timing scripts of
commit f39ac9e. The tile went through routing and its timing views, and the top through its clock tree.
The top's routing stage stopped in detailed routing because the router found no access point on 4,459
pins of the tiles and of the SRAMs, so no routed top exists yet. The top is therefore timed from its clock
tree database with parasitics estimated from global routes (``ESTIMATED_LEVELS=spg_engine``), and every
figure that includes the top is an estimate. The tile is timed from its routed DEF, extracted with the
platform's rules, although the router left 2,237 violations in it. SRAM arcs come from typical views,
derated by 10%, and are estimates too.

.. code-block:: sh

   make LEVEL=spg_tile route abstract
   make LEVEL=spg_engine LEVEL_DEPS= route              # stops in detailed routing
   make ESTIMATED_LEVELS=spg_engine flat-timing
   make ESTIMATED_LEVELS=spg_engine clock-tree

Extraction of the tile took 1.5 minutes and the top's global route and estimate one minute. Each flat
session (the top's 20,882 registers and four times the tile's 15,555) took about 30 seconds, and each
clock-tree session under 10 seconds. Every engine make also reruns synthesis of the top for a
minute, because it depends on the tile's abstract target.

Flat slack
----------

Crossing paths run between a register of a tile and a register of the top, in either direction. The
last column is the worst hold slack of the paths inside a tile.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup
     - hold WNS (ps)
     - hold TNS (ps)
     - failing hold
     - tile to top, setup / hold (ps)
     - top to tile, setup / hold (ps)
     - inside a tile, hold (ps)
   * - SS
     - -278.1
     - -38,082
     - 837
     - -44.5
     - -191.0
     - 8
     - -163.2 / 34.3
     - -187.7 / 97.3
     - 20.8
   * - FF
     - 154.7
     - 0
     - 0
     - -54.5
     - -1,432
     - 276
     - 154.7 / 12.8
     - 282.4 / 24.4
     - 8.0

The worst paths at SS and FF:

- Setup, SS, -278.1 ps, inside the top: ``u_xbar.out_port_q[1][1]`` to
  ``u_xbar.g_return[6].return_word[56]``. The port select fans out through four buffers (39 to 65 loads
  each) into an ``OA332x1`` and a ``NAND2x1`` that drives 38.9 fF at 514 ps slew to the return register
  above the tile (data arrival 1,656 ps against 1,378 ps required).
- Tile to top, SS, -163.2 ps: ``u_tile0/u_ports.drain_col[3]`` to
  ``u_write_merge.g_input[0].u_queue.g_slot[2].slot_q[131]``. The tile takes 176 ps from its clock pin
  to its port, and the top then needs 812 ps through six buffers, because tile 0 is at the west end and
  the write merge beside the write port in the east.
- Top to tile, SS, -187.7 ps: ``u_xbar.g_return[7].return_word[54]`` to
  ``u_tile3/u_ports.xbar_rsp_data_q[182]``. The return register itself drives 34 fF at 451 ps slew
  (206 ps), and inside the tile the input buffer and three hold buffers add 194 ps.
- Hold, FF, -54.5 ps, inside the top: the scan input of
  ``u_write_merge.g_input[1].u_queue.g_slot[3].slot_q[176]`` from
  ``u_write_merge.g_input[2].u_queue.g_slot[4].slot_q[177]``. The two registers sit behind different
  clock gates, and the capturing gate's leaf buffer takes 106 ps on the estimated wire. All 276 failing
  hold endpoints at FF are inside the top, since every crossing and tile path holds.

The failures inside the top are the same when the top is timed alone with the tile's timing view and the
same global-route estimates (clock-tree report), so they come from the top's parasitics and not from
the flat view. The route stage repairs timing after global routing, but its database was not written.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top after clock tree, flow report, placement estimates
     - top alone, global-route estimates
     - flat
   * - setup WNS, SS
     - 2.9
     - -278.1
     - -278.1
   * - hold WNS, SS
     - 5.1 (both corners)
     - -44.5
     - -44.5
   * - hold WNS, FF
     - 5.1 (both corners)
     - -54.5
     - -54.5

Hold inside a tile is 20.8 ps at SS and 8.0 ps at FF, both flat and when the routed tile is timed alone
with its own constraints, so the 4 to 6 ps that hold inside a block has been seen to lose flat on ASAP7 does not appear here.

Clock trees
-----------

Latency is the clock arrival at the rising-edge register clock pins, midway between the early and the
late arrival, with SRAMs, blocks and clock gates left out as sign-off leaves them out. Skew is the
largest latency less the smallest. Path skew is the worst launch to capture skew that the timer reports,
which includes the clock-gate enable checks. The limit is the port register spread that sign-off holds,
5% of the period or 30 ps from the clock's mean, whichever is wider.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - registers
     - min
     - mean
     - max
     - skew
     - path skew
     - port registers from mean
     - limit
   * - tile
     - ``clk``
     - SS
     - 15,555
     - 211.0
     - 223.0
     - 236.1
     - 25.1
     - 155.8
     - 10.8
     - 45
   * - tile
     - ``clk``
     - FF
     - 15,555
     - 125.4
     - 133.4
     - 144.5
     - 19.1
     - 103.7
     - 11.1
     - 45
   * - top
     - ``clk``
     - SS
     - 20,882
     - 537.6
     - 556.9
     - 650.4
     - 112.8
     - 367.0
     - 24.8
     - 45
   * - top
     - ``clk``
     - FF
     - 20,882
     - 328.1
     - 348.9
     - 421.5
     - 93.5
     - 240.6
     - 37.3
     - 45
   * - top
     - ``reg_clk``
     - SS
     - 81
     - 251.8
     - 259.1
     - 260.9
     - 9.1
     - 38.2
     - 7.2
     - 1,000
   * - top
     - ``reg_clk``
     - FF
     - 81
     - 164.6
     - 169.9
     - 171.7
     - 7.2
     - 34.7
     - 5.3
     - 1,000

At the top the tiles' insertion is read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables
of the tile's timing view, at the slew that the top's tree gives at the tile's clock pin. The flat column is
the mean latency of the tile's own registers in the flat run.

.. list-table::
   :header-rows: 1

   * - corner
     - tile
     - arrival at the tile pin
     - insertion, view (min to max)
     - total
     - from the top's mean
     - flat mean of the tile's registers
   * - SS
     - ``u_tile0``
     - 293.9
     - 203.4 to 239.1
     - 515.1
     - -41.8
     - 505.2
   * - SS
     - ``u_tile1``
     - 364.0
     - 203.8 to 239.5
     - 585.6
     - 28.7
     - 575.8
   * - SS
     - ``u_tile2``
     - 366.9
     - 203.2 to 238.9
     - 588.0
     - 31.0
     - 578.2
   * - SS
     - ``u_tile3``
     - 358.8
     - 204.0 to 239.7
     - 580.6
     - 23.7
     - 570.8
   * - FF
     - ``u_tile0``
     - 193.7
     - 124.5 to 147.9
     - 329.9
     - -18.9
     - 321.8
   * - FF
     - ``u_tile1``
     - 242.5
     - 125.5 to 148.9
     - 379.7
     - 30.9
     - 371.7
   * - FF
     - ``u_tile2``
     - 245.1
     - 125.0 to 148.4
     - 381.8
     - 33.0
     - 373.8
   * - FF
     - ``u_tile3``
     - 243.7
     - 125.8 to 149.2
     - 381.2
     - 32.4
     - 373.1

Flat timing shows what neither level shows alone: the top's tree reaches tile 0's clock pin about 70 ps
before the other three at SS (50 ps at FF), so tile 0's registers run 52 ps ahead of the top's mean and
tiles 1 to 3 run 14 to 21 ps behind it. The top's tree balances its own registers but not the four tile
pins against each other. The total from the tile's view is 8 to 10 ps later than the flat mean of the
tile's registers at both corners. The port registers stay inside the limit at every level and corner.
The closest is the top at FF, 37.3 ps from the mean against 45 ps.

What was not checked
--------------------

The top is not routed, so its parasitics are estimates and its figures will move. The tile's parasitics
come from a layout with router violations left. The shift mode and the TT corner were not timed. ASAP7
has one set of extraction rules, so SS and FF share the parasitics.

The scripts were run once on bad inputs. A missing SPEF stops the session with ``missing input``, a tile
SPEF cut down to one net stops the flat session with ``354298 drivers have no parasitics`` (the limit is
1% of the instances, and 618 drivers outside the spare cells have none in this run), and a timing view
whose ``max_clock_tree_path`` table was renamed stops the clock-tree session with ``no readable
max_clock_tree_path rise table``. The summary exits with status 2 on a missing report, on a figure line
that does not parse and on a path section with no path, and with status 1 on a timing miss.
