Flat timing 1: the top and its four tiles after the top's clock tree
====================================================================

The design was built from clean exports of commit eb1e6cc and of commit 99a8821, which adds the faster
dispatcher, the abutted edge RAMs of the top and the tile's macro pins between M5 tracks. The timing
scripts are those of commit d00519c. At both commits the tile went through routing and its timing views,
and the top through its clock tree. The top's routing stage stopped in detailed routing, where the router
found no access point on 4,459 (eb1e6cc) and 4,159 (99a8821) pins of the tiles and of the SRAMs, so no
routed top exists yet. The top is therefore timed from its clock tree database with parasitics estimated
from global routes (``ESTIMATED_LEVELS=spg_engine``), and every figure that includes the top is an
estimate. The tile is timed from its routed DEF, extracted with the platform's rules. At 99a8821 the
router left no violation in the tile, against 2,237 at eb1e6cc. SRAM arcs come from typical views, derated
by 10%, and are estimates too.

.. code-block:: sh

   make LEVEL=spg_tile route abstract
   make LEVEL=spg_engine LEVEL_DEPS= route              # stops in detailed routing
   make ESTIMATED_LEVELS=spg_engine flat-timing
   make ESTIMATED_LEVELS=spg_engine clock-tree

At 99a8821 the tile's extraction took 47 seconds and the top's global route and estimate 44 seconds. Each
flat session (the top's 22,943 registers and four times the tile's 15,555) took 27 seconds, and each
clock-tree session under 10 seconds. Every engine make also reruns synthesis of the top for about a
minute, because it depends on the tile's abstract target.

Flat slack
----------

Crossing paths run between a register of a tile and a register of the top, in either direction. The
last column is the worst hold slack of the paths inside a tile.

.. list-table::
   :header-rows: 1

   * - commit
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing setup
     - hold WNS (ps)
     - hold TNS (ps)
     - failing hold
     - tile to top, setup / hold (ps)
     - top to tile, setup / hold (ps)
     - inside a tile, hold (ps)
   * - eb1e6cc
     - SS
     - -278.1
     - -38,082
     - 837
     - -44.5
     - -191
     - 8
     - -163.2 / 34.3
     - -187.7 / 97.3
     - 20.8
   * - eb1e6cc
     - FF
     - 154.7
     - 0
     - 0
     - -54.5
     - -1,432
     - 276
     - 154.7 / 12.8
     - 282.4 / 24.4
     - 8.0
   * - 99a8821
     - SS
     - -324.1
     - -45,821
     - 973
     - -35.0
     - -1,122
     - 80
     - -63.9 / 13.9
     - -177.6 / 158.5
     - 22.7
   * - 99a8821
     - FF
     - 148.7
     - 0
     - 0
     - -60.3
     - -7,319
     - 558
     - 230.7 / -20.9
     - 208.1 / 77.7
     - 6.6

The worst paths at 99a8821:

- Setup, SS, -324.1 ps, inside the top: ``u_dispatcher.u_prepared.read_index[1]`` to
  ``u_dispatcher.send_data_q[54]``. The path has 16 cells after the register and takes 1,158 ps from clock pin
  to data pin, 213 ps of it in an ``OA22x2`` and an ``OR3x1`` that drive 36 and 29 fF of wire.
- Top to tile, SS, -177.6 ps: ``u_xbar.g_return[0].return_word[52]`` to
  ``u_tile0/u_ports.xbar_rsp_data_q[52]``. The register's inverter drives 42.5 fF at 418 ps slew, the top
  adds three buffers, and inside the tile the input buffer and four hold buffers take 168 ps. The launch
  clock arrives 691 ps after the edge behind the return gate and the capture clock 486 ps in tile 0, so
  205 ps of the period is lost to skew. At eb1e6cc the same kind of path into tile 3 missed by 187.7 ps.
- Tile to top, SS, -63.9 ps: ``u_tile1/u_ports.drain_value[23]`` to
  ``u_write_merge.g_input[1].u_queue.g_slot[3].slot_q[23]``. The tile takes 270 ps from its clock pin to
  its port and the top 619 ps through three buffers. At eb1e6cc tile 0's drain port missed by 163.2 ps
  with 812 ps of top wire.
- Tile to top, hold, FF, -20.9 ps: ``u_tile2/u_ports.drain_value[111]`` to
  ``u_write_merge.g_input[2].u_queue.g_slot[1].slot_q[111]``. The data takes 63 ps, and the capturing
  register, behind a clock gate, is clocked 92 ps after the launching one. This hold miss shows only
  flat. At eb1e6cc the same paths held by 12.8 ps.
- Hold, FF, -60.3 ps, inside the top: the scan input of ``u_xbar.g_return[3].return_word[75]`` from
  ``u_dispatcher.arow_data[144]``, where the leaf buffer behind the return gate takes 87 ps on the
  estimated wire. Every other failing hold endpoint is inside the top or on a tile-to-top path, since the
  tiles' own paths and the top-to-tile paths hold.

The misses inside the top are the same when the top is timed alone with the tile's timing view and the
same global-route estimates (clock-tree report), so they come from the top's parasitics and not from the
flat view. The route stage repairs timing after global routing, but its database was not written.

.. list-table::
   :header-rows: 1

   * - figure at 99a8821 (ps)
     - top after clock tree, flow report, placement estimates
     - top alone, global-route estimates
     - flat
   * - setup WNS, SS
     - -43.8
     - -324.1
     - -324.1
   * - hold WNS, SS
     - 5.3 (both corners)
     - -35.0
     - -35.0
   * - hold WNS, FF
     - 5.3 (both corners)
     - -60.3
     - -60.3

Hold inside a tile is 22.7 ps at SS and 6.6 ps at FF at 99a8821 (20.8 and 8.0 ps at eb1e6cc), both flat
and when the routed tile is timed alone with its own constraints. The 4 to 6 ps that hold inside a block
has been seen to lose flat on ASAP7 does not appear here.

Clock trees
-----------

Latency is the clock arrival at the rising-edge register clock pins, midway between the early and the
late arrival, with SRAMs, blocks and clock gates left out as sign-off leaves them out. Skew is the
largest latency less the smallest. Path skew is the worst launch to capture skew that the timer reports,
which includes the clock-gate enable checks. The limit is the port register spread that sign-off holds,
5% of the period or 30 ps from the clock's mean, whichever is wider. The figures are from 99a8821.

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
     - 212.7
     - 220.5
     - 232.6
     - 20.0
     - 160.4
     - 3.5
     - 45
   * - tile
     - ``clk``
     - FF
     - 15,555
     - 126.4
     - 132.9
     - 141.0
     - 14.6
     - 105.7
     - 3.6
     - 45
   * - top
     - ``clk``
     - SS
     - 22,943
     - 559.7
     - 584.6
     - 693.3
     - 133.6
     - 423.2
     - 21.7
     - 45
   * - top
     - ``clk``
     - FF
     - 22,943
     - 352.1
     - 373.5
     - 460.9
     - 108.7
     - 292.8
     - 15.1
     - 45
   * - top
     - ``reg_clk``
     - SS
     - 81
     - 240.0
     - 241.0
     - 241.5
     - 1.5
     - 43.2
     - 1.0
     - 1,000
   * - top
     - ``reg_clk``
     - FF
     - 81
     - 156.5
     - 157.6
     - 158.2
     - 1.7
     - 36.8
     - 1.1
     - 1,000

At the top the tiles' insertion is read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables
of the tile's timing view, at the slew that the top's tree gives at the tile's clock pin. The last column
is the mean latency of the tile's own registers in the flat run.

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
     - 308.2
     - 212.6 to 244.2
     - 536.6
     - -48.0
     - 520.8
   * - SS
     - ``u_tile1``
     - 354.8
     - 209.7 to 241.3
     - 580.3
     - -4.3
     - 564.4
   * - SS
     - ``u_tile2``
     - 358.1
     - 208.3 to 240.0
     - 582.2
     - -2.4
     - 566.5
   * - SS
     - ``u_tile3``
     - 362.7
     - 207.0 to 238.6
     - 585.5
     - 0.9
     - 569.8
   * - FF
     - ``u_tile0``
     - 198.1
     - 129.3 to 150.4
     - 338.0
     - -35.6
     - 328.3
   * - FF
     - ``u_tile1``
     - 226.9
     - 126.9 to 148.0
     - 364.4
     - -9.1
     - 354.8
   * - FF
     - ``u_tile2``
     - 226.4
     - 126.4 to 147.4
     - 363.3
     - -10.2
     - 353.7
   * - FF
     - ``u_tile3``
     - 244.7
     - 125.9 to 147.0
     - 381.1
     - 7.6
     - 371.5

Flat timing shows what neither level shows alone. The top's tree reaches tile 0's clock pin 47 to 55 ps
before the other three at SS (about 70 ps at eb1e6cc), so it balances its own registers but not the four
tile pins against each other. The total from the tile's view is also 8 to 16 ps later than the flat mean
of the tile's registers, at both corners and both commits, so a tree balanced to the view leaves the
tiles early. Flat, tile 0's registers run 64 ps ahead of the top's mean at SS and tiles 1 to 3 run 15 to
20 ps ahead.

At 99a8821 the tile's tree takes 210 ps from its clock pin to the mean of its registers at SS, flat and
alone alike once the 9 ps of the port driver in the tile's own constraints is taken off, while the view
gives 225 ps at the same slew. The view is written from the tile's clock tree database, before routing,
and takes the midpoint of its earliest and latest sink, so it overstates the routed tile's mean insertion.
Views written from the routed tile would remove most of the difference.

The port registers stay inside the limit at every level and corner. The closest was the top at FF at
eb1e6cc, 37.3 ps from the mean against 45 ps.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - eb1e6cc
     - 99a8821
   * - top ``clk`` latency at SS, min / mean / max
     - 537.6 / 556.9 / 650.4
     - 559.7 / 584.6 / 693.3
   * - top ``clk`` port registers from mean, SS / FF
     - 24.8 / 37.3
     - 21.7 / 15.1
   * - tile 0 pin arrival before the other tiles, SS
     - 65 to 73
     - 47 to 55
   * - tile 0 registers from the top's mean, flat, SS
     - -51.7
     - -63.8
   * - view total less flat mean, SS
     - 9.8 to 9.9
     - 15.7 to 15.9

What was not checked
--------------------

The top is not routed, so its parasitics are estimates and its figures will move. At eb1e6cc the tile's
parasitics came from a layout with router violations left. The shift mode and the TT corner were not
timed. ASAP7 has one set of extraction rules, so SS and FF share the parasitics.

The scripts were run once on bad inputs. A missing SPEF stops the session with ``missing input``, a tile
SPEF cut down to one net stops the flat session with ``354298 drivers have no parasitics`` (the limit is
1% of the instances, and 568 drivers outside the spare cells have none in the 99a8821 run), and a timing
view whose ``max_clock_tree_path`` table was renamed stops the clock-tree session with ``no readable
max_clock_tree_path rise table``. The summary exits with status 2 on a missing report, on a figure line
that does not parse and on a path section with no path, and with status 1 on a timing miss.
