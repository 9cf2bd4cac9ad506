Closure 1: port budgets on the tree's parasitics, clock-pin slew, unread inputs and flat timing
================================================================================================

Both levels were built at commit 318411f in one build folder (``make BUILD_ROOT=build/a THREADS=8
handoff``), then timed by the project's clock-tree and flat-timing targets. The same flow at 9278f26 gave a
byte-identical top DEF, and its partial sign-off runs (``--only slack,clocks``) are quoted where the whole
runs of 318411f say the same.

Port budgets
------------

The layout sessions after the clock tree now read the constraints a second time once they hold the tree's
parasitics (after the estimate in the tree and route stages, after extraction in route, ECO and final). The
mean-arrival procedure can then pick its reference register, and the budgets of ``axi_wr_bvalid`` count
from 499.1 ps at SS, where the whole run at 72d3d65 counted them from 283 ps. With the budgets right from
the tree on, the route repair no longer puts hold buffers on the input paths, and the path that failed
sign-off by 16.9 ps now holds with 73.4 ps.

.. list-table:: Worst port paths at SS, setup, flow's final report against sign-off (ps)
   :header-rows: 1

   * - level
     - path
     - flow
     - sign-off
   * - spg_engine
     - ``axi_wr_bvalid`` to ``u_axi_wr.outstanding[5]``
     - 75.6
     - 73.4
   * - spg_engine
     - ``axi_wr_bvalid`` to ``u_axi_wr.outstanding[7]``
     - 85.6
     - 83.6
   * - spg_engine
     - ``axi_wr_wready`` to ``u_axi_wr.u_data.u_spare_gate`` (enable)
     - 89.5
     - 92.9
   * - spg_engine
     - ``u_axi_rd.u_address.out_data[19]`` to ``axi_rd_araddr[15]``
     - 90.2
     - 134.6
   * - spg_tile
     - ``scan_in[0]`` to ``g_lane[0].u_lane.u_fadd.distance_a2[0]``
     - 163.4
     - 162.9
   * - spg_tile
     - ``scan_in[1]`` to ``u_rank.local_prefix[4][5]``
     - 168.5
     - 169.4
   * - spg_tile
     - ``u_ports.drain_value[25]`` to ``drain_value[25]``
     - 200.2
     - 224.8

.. list-table:: Worst port paths at FF, hold (ps)
   :header-rows: 1

   * - level
     - path
     - flow
     - sign-off
   * - spg_engine
     - ``axi_wr_bresp[1]`` and ``axi_rd_rresp[1]`` into ``u_axi_wr`` and ``u_axi_rd``
     - 27.3
     - 24.8
   * - spg_engine
     - outputs of ``u_axi_wr.u_address``
     - 20.9
     - 44.8
   * - spg_tile
     - ``xbar_rsp_data[110]`` to ``u_ports.xbar_rsp_data_q[110]``
     - 14.0
     - 13.4
   * - spg_tile
     - outputs (``alloc_count``, ``drain_value``)
     - 33.4
     - 41.4

Input paths agree with sign-off within 3.4 ps at both levels. Output paths come out 8 to 44 ps worse in the
flow than in sign-off, for setup and for hold. The flow's sessions hold SS and FF at once, and there the
output budget's reference register is timed with its early arrival and a reconvergence credit against the
launching register (1333.8 ps at SS for ``axi_rd_araddr[15]``), where sign-off, one corner a session, times
it at 1404.0 ps with no credit. The difference is on the safe side both ways, so it was left as it is.

Clock-pin slew
--------------

The whole run at 72d3d65 failed the clock-pin slew at TT by 5.7 ps at ``u_xbar.g_return[0].return_word[89]``.
That layout was rebuilt from 72d3d65 in a build folder of its own, and its clock-tree report found the same pin at
57.9 ps at TT, every other pin of the top at 29.5 ps or less. The pin is the fifth load of a leaf buffer
behind one of the crossbar's clock gates (``clkbuf_leaf_4__024074_``, BUFx12f at 262, 172 um). Its four other
loads stand within 7 um of the buffer, and this flop 34 um to the east, so the routed leaf net is 116.5 um
long with 21.8 fF of wire. The tree's leaves aim at 32.6 ps at SS and the estimate met that before routing.

The clock-tree report now takes the worst clock-pin slew of every clock at SS, TT and FF and fails above an
aim of 55 ps at TT. It failed on the rebuilt 72d3d65 layout (57.9 ps), as it must. On 318411f the worst pin
at TT is 26.8 ps at the top (``u_dispatcher.load_port[1][2]``, sign-off 30.05 ps) and 23.1 ps in the tile.
The tree's slew bound (``CLOCK_SINK_SLEW_PS``, 70 ps at SS) sits above the leaves' own aim and changed
nothing. A bound on the span of a leaf cluster, which would keep a flop from hanging 34 um off its leaf, has
not been tried.

Unread inputs
-------------

The flow's ``check_setup`` listed the top's 8 unread inputs (``axi_rd_rresp[0]``, ``axi_wr_bid[3:0]``,
``axi_wr_bresp[0]``, ``reg_addr[1:0]``) as unconstrained endpoints. The stage report now moves every input
port that drives no pin to a list of its own (8 at the top, 51 in the tile) and keeps the warning for real
endpoints. A report with a made-up register pin among the unread ports kept the warning with that one pin,
so the check still fails on a real unconstrained endpoint.

Flat timing
-----------

Flat timing now reads the final databases and runs both modes.

.. list-table:: Flat timing of the routed engine at 318411f (ps)
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - tile to top, setup / hold
     - top to tile, setup / hold
     - inside a tile, hold
   * - func SS
     - +28.5
     - +23.6
     - +42.1 / +46.1
     - +114.1 / +132.2
     - +28.1
   * - func FF
     - +245.4
     - +9.3
     - +381.8 / +28.9
     - +476.4 / +46.0
     - +9.3
   * - shift SS
     - +674.0
     - +23.6
     - +9142.1 / +46.1
     - +9214.1 / +132.2
     - +28.1
   * - shift FF
     - +785.8
     - +9.3
     - +9481.8 / +28.9
     - +9576.4 / +46.0
     - +9.3

The worst hold at FF lies inside the tiles (``u_rank.g_next_word[12]``, +9.3 ps), the same figure as the
tile's own final report (+9.23 ps), so timing the tile flat took no margin from it in this build.
