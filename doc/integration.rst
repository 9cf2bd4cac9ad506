Okushiri-SPG integration notes
==============================

The engine is delivered as one hard macro, ``spg_engine``, with the four tiles placed inside it. It is
built with ``LANES`` = 2, two multiply lanes a tile, so it retires 8 products a cycle on a stream without
bank conflicts. Chip integration places it beside the fabric's router stop, whose edge abuts the engine's
north edge, and connects its clocks, resets, register port and test pins from the west. The outline is
699.0 x 317.8 um. This note gives what the chip must provide for the engine to work as the Okushiri-SPG
interface and specification describe, and what it receives. Figures name the run record they come from.

Views
-----

The engine is delivered in stepping D, a new layout of the top with stepping B's tile. ``make handoff``
takes the tile through fill, the GDS merge and its abstract and copies its views into
``build/handoff/spg_tile/``, makes the tile's stepping B on that routed database and hands it off into
``build/handoff/spg_tile_b/``, and then takes the engine's stepping D through the flow and hands it off
into ``build/handoff/spg_engine_d/``. ``make LEVEL=<level> STEPPING=<stepping> handoff-level`` writes one
such folder. Each folder holds a ``SHA256SUMS`` of its files. Release 2.0, commit 4e6da45, delivers these
three folders, and the run record Release 3 gives their GDS checksums. Steppings A, B and C of the engine were
handed off by release 1.1 and by commit 1c163d0 (see Known limitations).

.. list-table::
   :header-rows: 1

   * - view
     - files in each level's folder
   * - layout
     - ``<level>.gds``. The engine's GDS holds the tiles as instances of the tile's GDS and the kit's
       cells as instances of their layouts.
   * - placement and routing
     - ``<level>.def``, the final database with fill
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
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``, each complete in one file

The SRAMs (``fakeram`` and ``fakeregfile``) have no layout in the PDK and stay empty cells in the GDS, so
the chip must merge their layouts. Their views are typical only, so every SRAM timing and power figure is
an estimate. The constraints derate their arcs by 10% instead of the 5% of the other cells.

Constraints
~~~~~~~~~~~

Every port budget counts from the clock's mean arrival at the level's registers, as sign-off counts it.
The project's own constraints find that point with a procedure of the sign-off install, which a timer
elsewhere does not have. The handed-off SDC is written by ``flow/handoff_sdc.tcl`` from the final database
with its extracted parasitics, at SS and FF together, the way the final stage reads the constraints. It
holds the mode's constraints and their common file in one file, with each call of the procedure replaced
by the register that it chose, for example::

   set core [list -clock clk -reference_pin [get_pins {u_write_merge.g_input[2].u_queue.g_slot[3].slot_q[131]$_DFF_P_/CLK}]]

It also sets the clocks propagated, since the netlist holds the routed tree. The chosen register belongs
to one build and changes with the layout, so the SDC of a folder holds only for the netlist and SPEF beside
it. Sign-off chooses its register one corner at a time and can take another one at FF than at SS.

The engine's functional SDC sets OpenSTA's ``sta_preset_clear_arcs_enabled`` to 1, so that the bound of
0.9 ns on ``rst_n`` and ``reg_rst_n`` also covers the paths through the synchronizers' asynchronous clears
to the registers that the fall reaches. A timer without that variable must enable those arcs its own way.
It finds the test-mode bypass gates by walking buffers and inverters from the two ports, and cuts the
paths through their port inputs.

``make LEVEL=<level> handoff-check`` reads the folder's netlist, SPEF at SS and FF, and SDC in OpenSTA with
the sign-off install hidden from the timer, and compares the slack with the final stage's report, within
1 ps. The final stage times ``func`` with ``scan_en`` free, so the check frees it too before comparing.
``make LEVEL=<level> handoff-check-fault`` runs the check on a copy that holds the project's own
constraints, which must fail. The results of the build of the run record Stepping D 1 are these.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, SDC as handed off (ps)
     - setup with ``scan_en`` free, hand-off and final stage (ps)
     - hold at FF, hand-off and final stage (ps)
     - ``shift``, setup and hold (ps)
   * - ``spg_engine`` (stepping D)
     - +11.66
     - +11.66 and +10.80
     - +10.00 and +9.99
     - +638.97, +10.00
   * - ``spg_tile``
     - +38.89
     - +38.89 and +38.57
     - +9.23 and +9.23
     - +5713.36, +9.23

Pins
----

The AXI pins are on M5 along the north edge, spread evenly from 4.32 um inside the core's west end to
4.32 um short of its middle (read port) and from 4.32 um past the middle to 4.32 um short of the east
end (write port). Within each port they stand from west to east in the order below, each bus from bit 0
upwards. The order follows the port tables of the interface, and the router stop's pins must be in the
same order. ``make LEVEL=spg_engine STEPPING=d pin-order`` prints the pins of the final DEF edge by edge,
and the order below is that of stepping D's build in the run record Stepping D 1, the same as in
steppings A to C.

.. list-table::
   :header-rows: 1

   * - port
     - pins from west to east
     - x of the first and last pin (um)
   * - read
     - ``axi_rd_arvalid``, ``axi_rd_arready``, ``axi_rd_arid``, ``axi_rd_araddr``, ``axi_rd_arlen``,
       ``axi_rd_arsize``, ``axi_rd_arburst``, ``axi_rd_rvalid``, ``axi_rd_rready``, ``axi_rd_rid``,
       ``axi_rd_rdata``, ``axi_rd_rresp``, ``axi_rd_rlast``
     - 6.492, 345.180
   * - write
     - ``axi_wr_awvalid``, ``axi_wr_awready``, ``axi_wr_awid``, ``axi_wr_awaddr``, ``axi_wr_awlen``,
       ``axi_wr_awsize``, ``axi_wr_awburst``, ``axi_wr_wvalid``, ``axi_wr_wready``, ``axi_wr_wdata``,
       ``axi_wr_wstrb``, ``axi_wr_wlast``, ``axi_wr_bvalid``, ``axi_wr_bready``, ``axi_wr_bid``,
       ``axi_wr_bresp``
     - 353.820, 692.508

The other pins are on M4 along the west edge of the spine, from 311.292 um down to 152.460 um, from north
to south in this order: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``,
each bus with bit 0 at its north end. Every pin is 0.024 x 0.384 um, placed on the 0.048 um track pitch.

The router stop must meet the engine's budget of 360 ps on every AXI input and output, counted from the
clock's mean arrival at the engine's registers, with a minimum of 0. The register port has 10 ns of
``reg_clk`` for each input and output.

Clocks
------

``clk`` (0.900 ns) and ``reg_clk`` (20 ns) are asynchronous to each other, and the engine synchronizes
every signal between them. Both enter on the west edge. In scan shift both run at 10 ns. The chip must
deliver each clock with a transition that the engine's input buffer takes (the port driver of the
constraints is ``BUFx2_ASAP7_75t_R``), and it must count the insertion delay below into its own tree.

The table gives the insertion delay from each clock pin to the registers' clock pins, and its spread
(skew), from ``make clock-tree STA_CORNERS="SS TT FF"`` on the build of the run record Stepping D 1. A
tile's registers are counted from the engine's ``clk`` pin through the top's tree and the tile's own.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - top's registers, min, mean and max (ps)
     - top's skew (ps)
     - tile clock pins (ps)
     - tiles' registers, min to max (ps)
     - all registers, min to max (ps)
   * - ``clk``
     - SS
     - 461.0, 484.2, 513.9
     - 52.8
     - 264.2 to 281.7
     - 450.6 to 503.2
     - 450.6 to 513.9
   * - ``clk``
     - TT
     - 350.2, 368.5, 391.6
     - 41.4
     - 206.7 to 223.1
     - 349.4 to 390.7
     - 349.4 to 391.6
   * - ``clk``
     - FF
     - 285.4, 303.0, 324.0
     - 38.6
     - 173.9 to 189.8
     - 291.9 to 328.2
     - 285.4 to 328.2
   * - ``reg_clk``
     - SS
     - 152.3, 153.2, 153.9
     - 1.6
     -
     -
     - 152.3 to 153.9
   * - ``reg_clk``
     - TT
     - 117.2, 118.2, 118.7
     - 1.4
     -
     -
     - 117.2 to 118.7
   * - ``reg_clk``
     - FF
     - 97.0, 98.1, 98.8
     - 1.8
     -
     -
     - 97.0 to 98.8

The tiles' registers add the tile's own insertion, 186 to 222 ps at SS, 143 to 168 ps at TT and 118 to
139 ps at FF, to the arrival at each tile's clock pin. The registers of every port lie within 18.0 ps of
the mean at each corner, against the 45 ps that sign-off allows. These are figures of stepping D's layout
and move with every layout.

Resets
------

``rst_n`` is the reset of the core and also ARESETn of both AXI interfaces. The router stop's side of both
interfaces must be reset by the same ``rst_n``, because AXI requires both ends of an interface to be reset
together. A burst that is cut by a reset on one side only leaves the other side waiting for beats that
never come. ``reg_rst_n`` resets the register port alone. The outcome of each reset alone is given in the
interface.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - bound in the constraints
     - low time tested by the testbench
   * - ``rst_n``
     - at any time, without a clock edge. The AXI valid and ready outputs fall at once.
     - through a two-flop synchronizer on ``clk``, then two registers of the reset pipeline to the units
       and tiles
     - 0.9 ns from the pin to the synchronizer, and in stepping D also through its clear to every
       register that the fall reaches (``set_max_delay -ignore_clock_latency``), no hold check
     - 2 ns to 60 ns (``+test=core_reset``)
   * - ``reg_rst_n``
     - at any time, without a clock edge. ``reg_ack`` falls at once.
     - through a two-flop synchronizer on ``reg_clk``
     - 0.9 ns from the pin to the synchronizer, and in stepping D also through its clear, no hold check
     - 5 ns to 60 ns (``+test=reg_reset``)

``rst_n`` may fall and rise between two edges of ``clk``, provided that the pulse clears both flops of
the synchronizer (design review R30). Every AXI valid and ready then stays low until the fourth rising
edge after ``rst_n`` rises, as after a pulse across an edge. A low time across one edge and under two
cycles was tested in ``+test=core_reset``.
Shorter low times than the testbench applies have not been tested otherwise. After ``rst_n`` rises, each tile
zeroes its row buffers for 128 cycles before it takes work, and ``STATUS.busy`` reads 1 until then. In
``test_mode`` both synchronizers are bypassed and the resets drive the reset nets directly.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``, with 126 supply pins each on the M9 straps of its grid,
where the chip connects its bumps or its own grid. The straps are 0.48 um wide and run the height of the
die in pairs, the VSS strap 0.616 um east of the VDD strap, one pair every 5.508 um (1/32 of the tile
pitch). That pitch is no multiple of the 0.08 um M9 track pitch, so each pair sits at a different offset
from the M9 tracks. Release 1.0 had 32 straps a net, 1.6 um wide at a pitch of 21.6 um. The static IR-drop
limit of 3% a rail is shared between the levels, since their drops add, 1.0% inside the tile and 2.0% in
the top. The engine's drop is analysed with every M9 pin held at the supply, so no drop is assumed at the
pins. Any drop in the chip's own grid up to those pins is outside the engine's 3% and must be counted by
the chip.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - engine power in the sustained workload, at TT (0.7 V)
     - 511.5 mW, of which 101.0 mW in each tile
     - whole sign-off runs of stepping D and of the tile (``runs/signoff.csv``, the run record Stepping D 1)
   * - current of each rail (``VDD`` in, ``VSS`` out)
     - 731 mA, 144 mA of it for each tile
     - the power above at 0.7 V
   * - static drop inside the tile
     - 0.68% (limit 1.0%)
     - the run record Stepping D 1
   * - static drop of the top, each tile's current at one terminal a net
     - 0.529% on VDD, 0.529% on VSS (limit 2.0%)
     - the whole sign-off run of stepping D (run record Stepping D 1)
   * - static drop of the top, each tile's current under its own instances
     - 0.69% at the tiles' pins, 1.37% with the tile's own drop (limits 2.0% and 3.0%)
     - ``make ir-own`` on stepping D's layout (run record Stepping D 1)

Power and drop of the SRAMs rest on their typical views and on the power that the limits give each macro,
so both are estimates. Sign-off draws each tile's current at one terminal a net, joined to the centres of
the tile's M6 pin shapes, where the top's grid stands a stack of vias over each centre. The project's own
check also draws it from the pin shapes over the tile's instances, where the row buffers put most of it
near the tile's east and west edges.

Test
----

In test mode (``test_mode`` at 1) the reset synchronizers are bypassed, so scan controls both resets. In
the ``shift`` mode every port has 40% of the 10 ns period for its input or output delay. The chains shift
at 100 MHz. The lengths are those of the stitch reports of the tile and of stepping D's top.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - shift time of one load at 100 MHz
   * - 0 to 15 (4t to 4t + 3 through tile t)
     - ``clk``
     - 3,481
     - 34.8 us
   * - 16 to 18
     - ``clk``
     - 7,164
     - 71.6 us
   * - 19
     - ``reg_clk``
     - 79
     - 0.8 us

Every scan flop inverts, since ASAP7's scan flop has only an inverted output, so a chain of an odd number
of flops delivers its data inverted. Chains 16 to 18 deliver it as it entered, and every other chain inverted. ``make LEVEL=spg_engine scan-check`` shifts a pattern through every
chain of the placed netlist and checks each length and polarity, and it passed on that build. The four
reset synchronizer flops are on no chain, and no chain ends on the first stage of a synchronizer.

Registers
---------

The register map is given in the interface. One register differs between the steppings.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - stepping A
     - steppings B to D
   * - 0x0F0
     - ``TILE_FLAGS``
     - reads 0, and a write has no effect (the register decoder has no entry there)
     - bit t is a sticky flag, set when tile t retires a product whose column has no bitmap bit, read
       through the register port and cleared by writing 1 (RO, W1C)

Stepping B
----------

Stepping B changes metal and vias above M1 only, with no cell added or moved and the clock tree unchanged,
so no pin, outline or cell placement changes between the steppings and the chip's own layers through M1
stay valid. It uses these spare cells and pins.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - spares used
     - source
   * - rotating lane priority
     - each tile
     - in the issue-check group ``spare_issue_0``: the flop ``spare_issue_0_cell19`` (the pointer, on
       ``clknet_leaf_103_clk``), 4 ``INVx4``, 4 ``NOR2x2``, 1 ``NAND2x2`` and 3 ``AOI22x1``, all SLVT
     - the run records Stepping B 3 and Stepping B 6 (equivalence proved)
   * - missing-column flag, set and clear
     - each tile
     - the flops beside the spare pins, ``spare_sparein0_0_cell0`` (the clear, ``flag_clear_q``) and
       ``spare_spareout0_0_cell0`` (the flag, ``column_flag_n``, whose inverting output drives
       ``spare_out[0]``), one ``AOI22x1`` of ``spare_11_6`` on the missing-column buffer's output, and six
       AND-OR gates of ``spare_11_0`` and ``spare_11_1`` as a hold delay from ``spare_in[0]``, all LVT
     - the run record Stepping B 6 (equivalence proved with both tile patches)
   * - flag to ``TILE_FLAGS`` and its clear
     - top
     - 20 ``SDFHx1``, five a tile: ``flag_spine`` 26 to 39 um from the tile's ``spare_out[0]``, ``clear_spine_n``
       7 to 38 um from its ``spare_in[0]``, ``flag_spine_n`` and ``clear_spine`` halfway along the spine, and
       the clear register in ``spare_10_10`` or ``spare_10_11`` beside the register block. 2 ``NAND2x2``, 4
       ``NOR2x2``, 4 ``AOI22x1`` and 4 ``AO22x2`` of those two groups, all LVT, with stepping A's decode of
       the access index. ``spare_in[0]`` leaves its tie cell, which stays in place. Tile 3's
       ``flag_spine_n`` takes ``spare_8_16_cell18``, the second flop of its group, since with the nearest
       one the router moved three clock nets. 30 ``INVx4``, LVT, as 15 repeater pairs on the spine's
       connections over 80 um, the first inverter of a pair beside the driving flop and the second near the
       middle; the group ``spare_7_20`` gives none, since with its inverters the router moved a clock pin's
       access via. 64 of the top's 2,546 spares are used, 2,482 are left, and every kind keeps an unused
       spare within 34.3 um of every point of the top's core outside the tiles and macros
     - the run records Top stepping B 1, Sign-off 5 and Sign-off 6 (equivalence proved, every clock net
       unchanged)
   * - none
     - each tile
     - ``spare_in[1]`` and ``spare_out[1]`` stay spare, tied low
     - 

After stepping B each tile has used 26 of its 2,248 spare cells and keeps 2,222, with an unused spare of
every LVT kind within 39.3 um of every point of its core outside its SRAMs; the SLVT spares of the
issue-check group keep at least one of each kind. The top has used 64 of 2,546 and keeps 2,482 (``make
spares-left``, the run record Sign-off 6, which lists them by kind).

Stepping C
----------

Stepping C changes the top alone, on stepping B's routed top, with metal and vias above M1, and takes
stepping B's tile and its views. It carries the short-reset fix of design review R27. No pin, outline,
cell placement or clock wire changes against stepping B, and nothing through M1 changes against steppings
B and A, so the chip's own layers and the tile stay as in stepping B. ``make LEVEL=spg_engine STEPPING=c
handoff-level`` writes ``build/handoff/spg_engine_c/``, and ``make handoff`` writes it after stepping B.

.. list-table::
   :header-rows: 1

   * - change
     - spares used
     - source
   * - AXI ports opened with ``csr_rst_n``
     - ``spare_11_9_cell4`` (NOR2x2) beside the test-mode multiplexer for the read master's port gates,
       ``spare_11_13_cell16`` (AO22x2) 108 um east for the write master's, two INVx4 (``spare_11_9_cell12``,
       ``spare_11_13_cell12``) for the gates that take the inverted signal, and two INVx4
       (``spare_10_11_cell13``, ``spare_11_11_cell12``) repeating ``csr_rst_n``
     - the run record Stepping C 1 (equivalence proved, every clock net unchanged)
   * - reset pipeline's input gated with the synchronizer output
     - ``spare_11_11_cell16`` (AO22x2) beside ``reset_stage``
     - as above

After stepping C the top has used 71 of its 2,546 spare cells and keeps 2,475, with an unused spare of every
kind within 34.3 um of every point of its core outside the tiles and macros (``make
LEVEL=spg_engine spares-left``).

Stepping D
----------

Stepping D is a new layout of the top, from synthesis to fill, of the RTL of steppings B and C with the
mends of design review R34 to R36, and it takes stepping B's tile and its views. The outline, the pins and
their order, the supply pins and the grid script are those of steppings A to C. Every cell, wire and spare
of the top is placed anew, so every layer of the top changes, while the tile's GDS is stepping B's.
``make LEVEL=spg_engine STEPPING=d handoff-level`` writes ``build/handoff/spg_engine_d/``. The spares of the
top are unused, as in stepping A. Its register map and resets are those of stepping C, and an error drain
and rows of count 0 behave as the interface states (the runs ``+test=empty_row_tag``,
``+test=drain_read_push`` and ``+test=drain_write_push``).

Known limitations
-----------------

- Release 1.0 did not sign the engine off: its tops failed sign-off's static drop at the tiles' terminals
  (4.88% on VDD and 4.96% on VSS against 2.0%, run records Sign-off 6 and Release 1). Release 1.1 changes
  the top's grid over the tiles and its supply pins, and its release run from a clean checkout (run record
  Release 2) gives SIGNOFF PASS at every level and stepping, as its recorded runs did (run record Sign-off 7).
- Release 1.0 (commit ee19514) was judged by ``signoff run --release`` at both levels and steppings (run
  record Release 1): both tiles give SIGNOFF PASS, both tops SIGNOFF FAIL on the IR drop above alone,
  since a release run fails a check that stands open.
- Each GDS file of release 1.0 carries its build's date in its library and structure headers, so a GDS
  rebuilt from the same commit differs from the released one in those bytes alone. Later builds write no
  dates there, and a rebuilt GDS is equal byte for byte.
- Steppings A to C of the engine are not delivered. Each loses or misplaces C data with legal input: a row
  of count 0 leaves its tag marked as placed, and a later row of that tag is written at the wrong place,
  and a job error's drain can flush a master with a burst owed, after which a later job hangs or ends
  before its last write response (design review R34 and R35). In steppings A and B a core reset pulse must
  also hold ``rst_n`` low across a rising edge of ``clk``: a shorter pulse lets both AXI masters drive the
  abandoned job's valid, ready and payload outputs for one cycle (R27). The bench's
  ``+test=empty_row_tag``, ``+test=drain_read_push`` and ``+test=drain_write_push`` fail on the RTL of
  steppings A to C, and ``+test=short_reset`` on that of A and B. Stepping C was signed off in a recorded
  whole run (run record Stepping C 1) but was never part of a release.
- ``spare_out[0]`` of each tile shows scan data during scan shift in steppings B to D, because the flag's
  spare flop stays in its scan chain. The top's spine registers are on the top's chains too (spare flops
  in steppings B and C), so the flag and its clear are not held during shift.
