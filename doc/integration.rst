Okushiri-SPG integration notes
==============================

The engine is delivered as one hard macro, ``spg_engine``, with the four tiles placed inside it. Chip
integration places it beside the fabric's router stop, whose edge abuts the engine's north edge, and
connects its clocks, resets, register port and test pins from the west. The outline is 699.0 x 317.8 um.
This note gives what the chip must do for the engine to work as the Okushiri-SPG interface and
specification describe.

Views
-----

``make handoff`` takes both levels through fill, the GDS merge and their abstracts, and copies the views
of each level into ``build/handoff/spg_engine/`` and ``build/handoff/spg_tile/``. Each folder holds a
``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1

   * - view
     - files in each level's folder
   * - layout
     - ``<level>.gds``. The engine's GDS holds the tiles as instances of the tile's GDS and the kit's
       cells as instances of their layouts.
   * - abstract
     - ``<level>.lef``, with the obstruction cut back around every pin
   * - timing
     - ``<level>_SS.lib``, ``<level>_TT.lib`` and ``<level>_FF.lib``, each written from the routed
       database with one corner loaded and timed on its extracted wires in the ``func`` mode, without
       the port driver
   * - netlist
     - ``<level>.v``, the final netlist without taps and fill. The engine's netlist holds the tiles as
       instances of ``spg_tile``.
   * - parasitics
     - ``<level>_SS.spef``, ``<level>_TT.spef`` and ``<level>_FF.spef``, three copies of one extraction,
       since ASAP7 has one set of extraction rules
   * - constraints
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``, which both source ``<level>_common.sdc``

The SRAMs (``fakeram`` and ``fakeregfile``) have no layout in the PDK and stay empty cells in the GDS, so
the chip must merge their layouts. Their views are typical only, so every SRAM timing and power figure is
an estimate. The constraints derate their arcs by 10% instead of the 5% of the other cells. The mode
constraints take the port delays from the clock's mean arrival through the procedure ``at_mean_arrival``
of the sign-off command's SDC library, which a timer outside this flow must define.

The views are not signed off. Sign-off's DRC, LVS and static IR drop have not been run on them, and the
routed engine keeps one M4 spacing fault where the two write-combining RAMs abut.

Clocks and resets
-----------------

``clk`` (0.900 ns) and ``reg_clk`` (20 ns) are asynchronous to each other, and the engine synchronizes
every signal between them. Both enter on the west edge. In scan shift both run at 10 ns.

``rst_n`` is the reset of the core and also ARESETn of both AXI interfaces. The router stop's side of both
interfaces must be reset by the same ``rst_n``, because AXI requires both ends of an interface to be reset
together. A burst that is cut by a reset on one side only leaves the other side waiting for beats that
never come. ``reg_rst_n`` resets the register port alone. Either reset can be asserted at any time, and
each is released inside the engine by a two-flop synchronizer on its own clock. The AXI valid and ready
outputs and ``reg_ack`` fall as soon as their reset is asserted, without a clock edge. The paths from
``rst_n`` and ``reg_rst_n`` are bound to one core period (0.9 ns). The outcome of each reset alone is
given in the interface.

Pins
----

The AXI pins are on M5 along the north edge, spread evenly from 4.32 um inside the core's west end to
4.32 um short of its middle (read port) and from 4.32 um past the middle to 4.32 um short of the east
end (write port). Within each port they stand from west to east in the order below, each bus from bit 0
upwards. The order follows the port tables of the interface, and the router stop's pins must be in the
same order.

.. list-table::
   :header-rows: 1

   * - port
     - pins from west to east
   * - read
     - ``axi_rd_arvalid``, ``axi_rd_arready``, ``axi_rd_arid``, ``axi_rd_araddr``, ``axi_rd_arlen``,
       ``axi_rd_arsize``, ``axi_rd_arburst``, ``axi_rd_rvalid``, ``axi_rd_rready``, ``axi_rd_rid``,
       ``axi_rd_rdata``, ``axi_rd_rresp``, ``axi_rd_rlast``
   * - write
     - ``axi_wr_awvalid``, ``axi_wr_awready``, ``axi_wr_awid``, ``axi_wr_awaddr``, ``axi_wr_awlen``,
       ``axi_wr_awsize``, ``axi_wr_awburst``, ``axi_wr_wvalid``, ``axi_wr_wready``, ``axi_wr_wdata``,
       ``axi_wr_wstrb``, ``axi_wr_wlast``, ``axi_wr_bvalid``, ``axi_wr_bready``, ``axi_wr_bid``,
       ``axi_wr_bresp``

The other pins are on M4 along the west edge of the spine, from 4.32 um below the core's north end to
4.32 um above the tile row, from north to south in this order: ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``. Every pin is 0.024 x 0.384 um, placed on the 0.048 um track
pitch.

The router stop must meet the engine's budget of 360 ps on every AXI input and output, counted from the
clock's mean arrival at the engine's registers, with a minimum of 0. The register port has 10 ns of
``reg_clk`` for each input and output.

Test
----

In test mode (``test_mode`` at 1) the reset synchronizers are bypassed, so scan controls both resets.
Scan chains 4t to 4t+3 pass through tile t. Chains 16 to 18 hold the top's ``clk`` flops and chain 19 its
``reg_clk`` flops, so chain 19 shifts on ``reg_clk`` and the others on ``clk``. In the ``shift`` mode every
port has 40% of the 10 ns period for its input or output delay.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``, with its supply pins on the M9 straps of its grid
(1.6 um wide at a pitch of 21.6 um), where the chip connects its bumps or its own grid. The static IR-drop
limit of 3% a rail is shared between the levels, since their drops add, 1.0% inside the tile and 2.0% in
the top. The drop is counted from the engine's M9 pins. The platform gives M8 and M9 no resistance, so
the engine's grid scripts set 8.4e-3 and 8.9e-3 for them. Neither level's drop has been analysed. A trial
on an early placement of the top, with every M9 strap taken as a source, read 1.19% on VDD, which is no
sign-off figure.

Respin
------

Stepping B changes metal and vias above M1 only. Each tile has the spare pins ``spare_in[1:0]`` and
``spare_out[1:0]``, tied low in stepping A, which stepping B uses for a sticky flag and its clear. The
register ``TILE_FLAGS`` reads 0 in stepping A. No pin, outline or cell placement changes between the
steppings, so the chip's own layers through M1 stay valid.
