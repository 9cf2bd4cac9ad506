Okushiri-SPG design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below has a failing case worked through the plan, and the plan
was fixed as shown. Findings R1 to R15 come from that review, S1 to S6 from a second review of the fixed
plan, R16 to R20 were found while the specification was written, R21 to R24 came from the rate runs,
the layouts and flat timing, and R25 to R27 from tests written for the two mutants of the tile that
survive the testbench. R28 gives the surviving mutants of the engine's own draw, the test that catches
one of them and why the others change nothing that the bench can reach. R30 to R33 come from a review of
the fix of R27, R34 to R39 from two data faults of the top and the review of their fix, and G1 to G7 from
a review of the top's grid. Test cases are those of
tests/cases, and a run such as ``+test=slots`` is one of the testbench runs that sign-off makes (the
specification, Test plan).

Most failing cases of R1 to R15 use one reference row that met every rate condition the plan first gave:
an A row of 4 entries whose B rows have 8 entries on the same 8 columns, 32 products, a C row of 8
entries, no bank conflicts and 8 numeric cycles at 4 lanes.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The accumulators are never zeroed. The first product after power-up reads an unknown word, and
       after a core reset in mid-row the next job adds the abandoned partial sums to its own.
     - high
     - After every ``rst_n`` release the tile writes zero to all 128 words of its eight banks (128
       cycles, all write ports) and holds ``arow_ready`` low until it is done.
     - ``+test=core_reset`` (a core reset in mid-row), every run from random and from all-ones start
       states in Verilator
   * - R2
     - The bitmap RAM needs 16 writes and 16 reads a row, 48 accesses with the drain, so the reference
       row takes 32 cycles instead of 8 (25% of the rate).
     - high
     - Bitmaps pass from the symbolic unit to rank and to the drain's copy in flops. The RAM holds only
       rows beyond the next one and moves only the words that the row's occupancy mask marks.
     - ``+test=workload`` (972 products a lane per 1,000 cycles), ``shared_beats`` in ``+test=random``
       (more queued rows than bitmap registers)
   * - R3
     - The A-queue RAM is written on arrival and read by both phases, three accesses an entry on one
       port, 67% of the rate at B rows of 8.
     - high
     - The symbolic unit takes each entry from the arrival register, so the RAM sees one write and one
       read an entry.
     - ``+test=workload``
   * - R4
     - A slot is held for five cycles, so a C row of 8 entries reused every 2 cycles runs at 40 to 47%.
     - high
     - The last add stage's sum is forwarded to the adder (a slot takes an update every third cycle),
       and C rows of at least 12 entries are a rate condition.
     - ``slot_distance`` in ``+test=slots``, bit-exact, and ``+test=workload``
   * - R5
     - An 8-entry B row packed from entry 8k + 2 needs 7 words for 8 products (57%).
     - high
     - Every B row starts on a block boundary, and the rate is stated for B rows of a multiple of 8
       entries.
     - ``rand0`` to ``rand3`` in ``+test=random`` (lengths not a multiple of 8), ``+test=workload``
   * - R6
     - Even and odd extent RAMs give two lookups a cycle only when parities alternate, one a cycle for
       all-even B rows (50%).
     - medium
     - Both RAMs hold the same table. As built the checker reads one copy, one lookup a cycle, and the
       sender reads the other, so the two never collide.
     - ``+test=even_rows`` (7,215 products per 1,000 cycles)
   * - R7
     - A 2,000-row panel selects B row 1,200, and a 512-row table without tags reads row 176's extent,
       giving wrong products silently.
     - high
     - The extent table is a 256-set direct-mapped cache with tags, filled in batches. A B row over
       1,024 entries stops the job with cause 3.
     - ``big_panel`` in ``+test=batches``, ``err_long_brow`` in ``+test=errors``
   * - R8
     - An A row of 300 entries fills the 256-entry queue before its symbolic phase ends, and nothing can
       free an entry.
     - high
     - A row longer than a tile's queue is sent in pass 1 (symbolic only) and pass 2 (numeric only). As
       built this holds for every row of more than 56 entries, the dispatcher's lookahead.
     - ``long_row`` in ``+test=batches`` (rows of 56, 57, 256, 257 and 300 entries)
   * - R9
     - A core reset after 6 of 16 write beats leaves the fabric waiting for 10 more, and the next job's
       beats land at the abandoned burst's addresses.
     - high
     - ``rst_n`` is ARESETn of both AXI interfaces, and integration resets the router stop's side with it.
     - ``+test=core_reset`` (a core reset in mid-burst with the fabric model reset), the Okushiri-SPG
       integration notes, Clocks and resets
   * - R10
     - Stepping B's rotating priority adds three gate levels from spares up to 40 um away, 110 to 190 ps,
       against 60 ps of slack held in a path that cannot change after freeze.
     - high
     - A group of strong SLVT spares and two flops sits inside the issue-check region. The slack held is
       set by a trial of the stepping-B script on stepping A's routed database, at least 60 ps. The
       trial asks for more (R21).
     - the run record Stepping B 1, at four lanes. Stepping-B sign-off has not started.
   * - R11
     - An RVT register stage of 700 ps ends at 917 ps with derates and uncertainty, and a 700 ps path
       into a clock-gate enable misses by 26 to 100 ps.
     - medium
     - Registers and clock buffers are LVT. Stages are planned for 650 ps, clock-gate enables for 550 ps.
     - routed timing at SS in the run records Tile route 1 (+24.5 ps) and Top route 1 (+2.2 ps)
   * - R12
     - In stepping B the flag and clear paths between tile 3 and the register block run about 500 um
       through spare inverters, 1.0 to 1.4 ns against 0.9 ns.
     - medium
     - A spare flop sits beside each spare pin, and the paths cross the spine through spare flops used
       as pipeline registers.
     - stepping-B sign-off of both levels, not started
   * - R13
     - The write port's four C entries a cycle leave out row pointers and beats shared by rows of two
       tiles, so at 4 products an entry the engine reaches about 15 products a cycle.
     - medium
     - At least 5 products a C entry is a rate condition. Each row writes a shared beat with its own
       byte strobes.
     - ``+test=workload``, ``shared_beats`` in ``+test=random`` and ``+test=axi_extremes``
   * - R14
     - A dense row in tile 0 holds every later row's offset for 256 cycles, and tiles 1 to 3 stall with
       both accumulators full.
     - medium
     - The write merge always admits a row whose offset is known, holds a row of at most 8 entries
       without an offset in its buffers by tag, and leaves a longer one in its tile. Rows in flight of
       similar length are a rate condition.
     - ``dense_row`` in ``+test=random``
   * - R15
     - A core reset between the core's acknowledge and the front end's sample clears the read-data
       register, and a read is acknowledged with mixed bits.
     - medium
     - The core-side read-data register has no reset.
     - ``+test=core_reset`` (core resets during register reads)

Worked without a failure: the planned tile and top outlines (136 x 146 um at 62%, 584 x 266 um at 2.2:1,
since redone from the layouts as the specification's Floorplan gives), macro
orientation and pin edges, the pin counts of the tile and AXI edges, the spine runs against the 7-cycle
latency, the IR-drop split, the spare area, and scan entry and exit with the test-mode reset bypass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An A row selects B rows 5 and 261, which share a set. The batch closes between them. Tile 0
       waits for a bitmap that needs the entry after the close, tile 1 holds later complete rows whose
       offsets need tile 0's count, and the close waits for tile 1. The engine hangs.
     - high
     - A pass 0 row is sent only when all its B rows are resident, and a batch closes only before such a
       row. A row that cannot be resident in one batch is sent in pass 1 and pass 2 across batches. The
       write merge always admits a row whose offset is known.
     - ``self_conflict`` and ``big_panel`` in ``+test=batches``
   * - S2
     - With B_ROWS of 600,000, B rows 5 and 524,293 have the same set and the same 11-bit tag, so the
       second reads the first's extent.
     - high
     - Index bits 31:19 are held in one register a batch, and a lookup whose upper bits differ is a
       conflict.
     - ``alias`` in ``+test=batches``
   * - S3
     - An update four cycles after another of the same slot reads the word in the cycle in which it is
       written, which the RAM does not define.
     - high
     - As built the register file samples a read one edge before the write at distance 4 and at the same
       edge at distance 5. The W2 and W3 registers hold the written sum for two more cycles and forward it
       at those distances, and the RAM is read from distance 6. The RAM model returns X for a read during
       a write of the same word, so a missed case shows as X.
     - ``slot_distance`` in ``+test=slots``
   * - S4
     - A stalled tile stops taking responses while it holds a shared B bank, and an earlier row in
       another tile waits for that bank.
     - high
     - A tile requests a word only after reserving its response's place, so responses never stall and a
       lane stall only stops new requests.
     - ``slot_distance`` and ``lane_conflict`` in ``+test=slots``
   * - S5
     - A job stopped by an error leaves a partial row in a tile's accumulator and queue, and the next
       job adds to it.
     - high
     - After an error the engine takes every outstanding AXI response, then holds the tiles, both AXI
       masters, dispatcher, fetcher, allocator, crossbar and write merge in reset for eight cycles.
       ``busy`` falls once the tiles have cleared their row buffers.
     - ``+test=errors`` (``err_long_brow`` and ``err_brow_range``, each followed by ``rand0``, and injected
       error responses)
   * - S6
     - A core reset of a few cycles after a completed register write lowers the acknowledge while the
       request is still high, and the core executes the write again (a second start, say).
     - medium
     - The core-side request synchronizer and acknowledge are outside ``rst_n``, and the acknowledge
       clears only when the synchronized request is low.
     - ``+test=core_reset`` (a short core reset while ``reg_ack`` is high, during ``rand0``)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A C row of 600 entries and a B row whose ranks are 0 to 15 and then 512 to 515. Group 4 (slots 512
       to 515) issues four cycles after group 0 (slots 0 to 3). Both are word 0 of banks 0 to 3, in the
       other half, so group 4's reads meet group 0's writes of the same words. The distance rules compare
       slots, not words, and the reads return X.
     - high
     - An update whose word is written in the other half by the update at the distance where the read
       meets the write stalls one cycle. As built that distance is 5.
     - ``lane_conflict`` in ``+test=slots`` (rows 20 to 35)
   * - R17
     - Tags are 6 bits and nothing stops their reuse. In ``dense_row``, tile 0 spends about 700 cycles
       on row 60 while tiles 1 to 3 finish the short rows after it. Row 124 gets tag 60 while row 60 is
       still in tile 0, and its count and drain beats are taken as row 60's.
     - high
     - The tag of row r is r mod 64, and row r is sent only after row r - 64 is retired.
     - ``dense_row`` and ``shared_beats`` in ``+test=random``
   * - R18
     - A set's word holds an 11-bit tag, a 10-bit start and an 11-bit length, all 32 bits, so no valid
       bit fits. After a batch closes, B row 17 (tag 0) hits the cleared word (tag 0, length 0) and its
       products are lost.
     - high
     - The valid bits are 256 flops beside the RAMs, cleared in one cycle when a batch closes.
     - ``big_panel`` in ``+test=batches`` (rows of tag 0 after each close)
   * - R19
     - An A row with no entry is not sent to a tile, so no tile reports its count, and the allocator
       waits for it for ever. ``rand0`` hangs at row 1.
     - high
     - The dispatcher gives the allocator a count of zero for such a row.
     - ``rand0`` to ``rand3`` and ``shared_beats`` in ``+test=random``
   * - R20
     - The review's reference row has B rows of 8 entries, so the four tiles need two A entries a
       cycle. The dispatcher sends one A entry a cycle, and the engine reaches 8 products a cycle (50%).
     - medium
     - B rows of at least 16 entries are a rate condition at four lanes, and the sustained workload has
       B rows of 16. At two lanes, as built, one A entry a cycle keeps every lane busy on B rows of 8. A
       second send path has not been taken.
     - ``+test=workload``, ``+test=even_rows``
   * - R21
     - The stepping-B script is tried on the routed four-lane tile. Synthesis has folded the requests and
       fixed-priority grants into the hazard and stall logic, so no net carries a request or a grant and
       the script stops. With the requests, pair conflicts and grants kept as nets, the grants wait for
       both requests of a pair and then two more gates, the issue check goes from +94.1 ps to -88.0 ps,
       and one row-buffer enable still reads a grant built from the requests, so the changed netlist
       differs from the patched RTL.
     - high
     - Keep the requests and one comparison net a lane pair (``(* keep *)`` and ``set_dont_touch`` from
       the first layout session), drive each grant through a kit buffer behind a wrapper, form the stall
       from the requests and pair conflicts, grow the issue-check group to 64 cells, and hold 120 ps on
       the paths through the grants at four lanes. The change then routed clean, was proved equal and left
       +32.0 ps. As built, at two lanes, the RTL has the kept nets, the new stall and the grant buffers,
       layout holds them from the floorplan on, and the change takes one pointer flop and 12 gates. On the
       routed two-lane tile it left +76.4 ps, and its equivalence check has not reached a verdict.
     - the run records Stepping B 1 (four lanes) and Stepping B 2 (two lanes)
   * - R22
     - Flat timing of the top with its four tiles, on the top's clock tree and global-route
       parasitics. The top's tree reaches tile 0's clock pin 47 to 55 ps before the other tiles at SS,
       and the tile view's insertion is 8 to 16 ps above the mean of the routed tile's registers, so the
       tiles run early. The crossbar's return register to tile 0's ``xbar_rsp`` port register misses setup
       by 177.6 ps (205 ps of skew), and a drain port into the write merge misses hold at FF by 20.9 ps.
       Neither level shows this alone.
     - high
     - The tile's views are written from the routed tile (229 ps at SS). The top's tree must also balance
       the four tile clock pins against each other. That is not done, and flat timing of the routed top
       has not been run.
     - the run record Flat timing 1
   * - R23
     - ``+test=workload`` at four lanes reaches 601 products a lane per 1,000 cycles. The crossbar grants
       67% of the requests at the port heads (4.5 of the 8 bank words a cycle that the tiles ask for),
       because the fetcher places rows without regard to the other tiles' banks and a port serves its
       requests in order. The tiles' symbolic queues fill and hold ``arow_ready`` low in 39% of
       tile-cycles.
     - high
     - None at four lanes, because the rate conditions exclude bank conflicts. A crossbar that lets a
       waiting port's next request take a free bank reached 650 for about 11,000 more cells and was not
       kept. ``LANES`` is 2, where the tiles use about half of the crossbar and the workload reaches 972.
     - ``+test=workload``, the run record Sizing: LANES
   * - R24
     - The top synthesizes to 108,738 cells at its first synthesis and 72,615 today, against the
       estimate of 32,000. With four-lane tiles the engine places 427,783 cells against the 320,000 of
       the requirements.
     - medium
     - The wide storage is loaded through clock gates, the write merge holds waiting rows in its buffers,
       and the queues were shortened. ``LANES`` is 2, which places 372,871 cells. The rest of the excess
       is the registers of the registered handshakes and the latency table, and it is accepted.
     - the run record Sizing: LANES, the synthesis of every flow run
   * - R25
     - Mutant 15 of the tile's draw removes lane 1's ``add_valid`` from the issue check's ``busy``
       (``spg_issue_check.sv``, line 265), and every run passes. The term is redundant. An add is two
       cycles behind its issue. If the issuing group was its row's last, that issue set
       ``accumulator_dirty``, which clears only at the drain's last beat of the row, after its last write.
       Otherwise the row's later groups are in the multiplier stages, in ``rank``'s stages or slot queue,
       or not yet formed while ``rank`` holds the row as ``active_valid`` until the swap. So the tile's
       ``busy`` never changes, and ``stat_busy`` is its only reader. The same holds for lane 0's bit.
     - none
     - None needed. A probe bound into a scratch copy of the RTL counted, over the ten runs and four
       tiles, 140,957 cycles with an add on lane 1, 527 of them with lane 1 adding alone while ``rank``
       and the group stages were idle (all covered by ``accumulator_dirty`` and the drain), and none in
       which the removed bit was the only term of the tile's ``busy``.

       A third attempt applied the mutant by hand, together with that of R26, in a scratch copy of the
       RTL with probes that compared the issue check's ``busy`` and the tile's with and without lane 1's
       bit, and ran the ten runs on it. The issue check's own ``busy`` differs in 62 of the 140,957 cycles
       with an add on lane 1, all in tile 0 (3 in ``+test=random`` and 59 in ``+test=batches``). Another
       unit of the tile was busy in each of them, so the tile's ``busy`` never differed, and every run
       passed.
     - ``+test=slots`` reads every ``TILE_STATUS`` through ``lane_conflict``. It passes with the mutant,
       which stays a survivor of the tile's mutant check on the bench of 3b6710d (29 of 30 caught over
       all modules and 19 of 20 in control logic, as before).
   * - R26
     - Mutant 101 removes the reset of lane 0's ``add_valid``, and every run passes. At the first edge of
       a tile reset the register takes ``read_valid``, which is cleared at that edge, so it differs for
       one cycle only, while the tile is still in reset. Its readers then are the issue check's
       hazard compare (no lane is pending in reset), ``busy`` (``stat_busy`` is reset at the second edge)
       and ``stage1_valid`` (also reset then). The tile's reset lasts at least two cycles: a core reset
       pulse between two edges still holds ``core_rst_n`` low at two edges after the synchronizer, the
       reset pipeline and the tile's port registers, and a job error's flush holds it for eight. From
       the second edge on the mutated tile equals the real one.
     - none
     - None needed. The probe saw ``read_valid`` of lane 0 high at the first edge of a tile reset three
       times, all in the flushes of ``+test=errors``, and no tile reset shorter than three cycles in the
       ten runs.

       A third attempt applied the mutant by hand, together with that of R25, in a scratch copy of the
       RTL with a probe on lane 0, and ran the ten runs on it. Lane 0 read at the first edge of a tile
       reset three times, in the flushes of ``+test=errors``, and in none of the 12 resets of each tile in
       ``+test=core_reset``. No tile reset was shorter than three cycles, and every run passed.
       ``+test=short_reset`` cannot serve, because it stops at the fault of R27 before the reset reaches
       the tiles.
     - ``+test=core_reset`` resets the core in mid-job for less than two cycles across one edge. In the
       probe's run that reset did not fall in a cycle in which lane 0 reads. The runs pass with the
       mutant, which stays a survivor of the tile's mutant check on the bench of 3b6710d.
   * - R27
     - A core reset pulse that falls and rises between two rising edges of ``clk``, in mid-job. The
       synchronizer output rises two edges later and opens the AXI ports, but the AXI masters' own reset
       comes through the reset pipeline one edge after that. For that cycle both masters drive what they
       held for the abandoned job: the read master its address, the write master its address or a data
       beat, and ``axi_wr_bready`` high between low cycles. Over seeds 1 to 12 of ``+test=short_reset``
       the fabric model, reset with the same pulse, takes a read address (2 seeds), a write address (3) or
       a write beat (2) with no job running, and in the other 5 the testbench sees a flush of 2 cycles. A
       pulse across a rising edge does not show it (``+test=core_reset``, seeds 1 to 12).
     - medium
     - Fixed in stepping C of the top (release 1.2), and still open in steppings A and B, whose interface
       requires ``rst_n`` to be held low across at least one rising edge of ``clk``.

       The fix is two gates in ``spg_engine`` (``eco/spg_engine_c_reset.patch``, applied after stepping B's
       patches). The masters' ``port_enable`` becomes ``core_reset_n && csr_rst_n``, so that a port opens
       only as the masters leave reset. The reset pipeline's input becomes ``reset_stage && core_reset_n``,
       so that every pipeline register takes the synchronizer's asynchronous fall at the first edge after
       it.

       The port gate alone is not enough, because a unit that registers a tile's output must not leave
       reset before the tile's port registers are cleared, and the tile clears them two edges after
       ``tile_rst_n`` (``rst_n_q`` and ``core_rst_n`` in ``spg_tile_ports``). Edges are counted from the
       fall of ``rst_n``, E1 being the first rising edge after it. With the port gate alone a pulse between
       two edges resets the top's units at E3 and E4 and the tiles at E5 and E6. At E3 tile 1's
       ``drain_ready_q`` still holds the write merge's ready from before its reset, so the drain pops a beat
       and ``u_tile1.u_ports.drain_valid`` is set at E4. The write merge, out of reset at E5, pushes that
       beat into its queue for tile 1, where it waits for its tag. In the next job the merge takes it as the
       first beat of the row with that tag (tag 2, 4 entries, not last, in all 5 failing seeds), the row is
       written 4 entries too long, and its tail lands on the next row (entry 205, the first column index of
       row 4, is byte ``0x00003c27bc``). A stale beat that ends its row closes the row early instead, and
       the job hangs. The crossbar's request queues and the allocator's count registers take tile outputs
       the same way, but no seed had a request or a count in that cycle. The second gate on the tiles alone
       clears ``drain_valid`` at E4, and on the write merge alone it drops ``drain_ready`` at E2, so no beat
       is popped. On the allocator alone it changes neither.

       .. list-table::
          :header-rows: 1

          * - pulse
            - second gate
            - reset edges of ``csr``, masters, dispatcher, fetcher, crossbar, allocator, write merge
            - reset edges of the tiles
            - ports open after
          * - between two edges
            - no
            - E3, E4
            - E5, E6
            - E4
          * - between two edges
            - yes
            - E2 to E4
            - E4 to E6
            - E4
          * - across one edge
            - no
            - E3 to E5
            - E5 to E7
            - E5
          * - across one edge
            - yes
            - E2 to E5
            - E4 to E7
            - E5

       With the fix the top's units are in reset at the tiles' first reset edge in both cases, with no
       edge to spare (R30). Stepping B's flag clear reaches the tiles two edges after their ranks are
       reset in every case.

       The synchronizer's flops hold 1 with 1 at their inputs when ``rst_n`` falls, so an edge at the fall
       cannot change them and ``core_reset_n`` falls at a defined time. A fall inside the setup window of an
       edge F leaves ``reset_stage`` and each pipeline register free to take either value at F. From F+1 on
       they are all determined, because ``core_reset_n`` is low at F+1, and the value that ``reset_stage``
       took at F has no reader, since the gate blocks it at F+1. A pipeline register that takes 0 gives its
       unit the reset of a fall just before F (F+1 to F+4), and one that takes 1 that of a fall just after F
       (F+2 to F+4). Every mix therefore resets every unit at F+2 to F+4 and the tiles at F+4 to F+6, as a
       fall just after F does, and releases them at the same edges. Without the second gate only
       ``reset_stage`` samples the fall, and its value 1 gives the two-edge reset that fails. A scratch copy
       of the testbench that forced 12 sets of pipeline registers to 1 for the cycle after such an edge
       passed over 12 seeds. Metastability itself was not simulated (R32).

       Stepping C carries the fix with spare cells wired above M1 on stepping B's routed top
       (``eco/spg_engine_c.tcl``, run record Stepping C 1). The masters' port logic takes the synchronizer
       output both ways in that netlist, so each of its two true loads takes a gate of its own (the NOR2
       ``spare_11_9_cell4`` beside the multiplexer, and the AO22 ``spare_11_13_cell16`` 108 um east, where
       stepping B's inverter drove the write master's ports over a long wire), each inverted load a spare
       inverter on the nearest gate's output, and ``csr_rst_n``'s flop a pair of spare inverters as
       repeaters. An AO22 (``spare_11_11_cell16``) takes the pipeline's input. The layouts tried before this
       one are in the run record.
     - ``+test=short_reset``, among sign-off's runs of stepping C, and ``make spg_engine_c-bench``, which
       runs it at seeds 1 to 12 on stepping C (all pass) and at seed 1 on the RTL of steppings A and B,
       which must fail. There it fails with ``AXI valid or ready 2 rising edges after rst_n rose, before
       the masters leave reset: arvalid 0 awvalid 0 wvalid 0 rready 1 bready 1``. The run is made of six
       short pulses (in a high phase and in a low phase in mid-row, in the cycle of a job's first read
       address, in the first cycle after a core reset ends, and falling 1 to 5 ps before and after a rising
       edge), each followed by an access in the first register cycle, the job registers read at their
       reset values and a whole job. The seed is ``+seed=N``.
   * - R28
     - Five mutants of the engine's own draw survive the bench at 318411f. 4 and 93 invert bits of the
       increment of ``u_csr.settle_count`` (``csr.sv``, lines 164 and 198), 9 holds bit 18 of
       ``u_fetcher.b_rowptr_base`` at 1 in the row-pointer address (``fetcher.sv``, line 162), 104
       inverts bit 0 of a constant in the write merge's ``CORE_HOLD_WRITE`` state (``write_merge.sv``,
       line 474), and 105 holds bit 19 of ``u_dispatcher.pointer_issue`` at 0 on a job start
       (``dispatcher.sv``, line 247).
     - low
     - 93 makes the flush of a job error last 16 cycles instead of eight. The flush holds the write
       master in reset, so the testbench now requires ``axi_wr_bready`` to fall for exactly eight cycles
       in a flush, and a job to see one flush if it ends in error and none otherwise. The mutant fails
       ``+test=errors`` and ``+test=registers`` (bready low for 16 cycles in a flush, not 8), and a
       copy of ``csr`` that never raises ``flush`` fails the count (0 flushes in a job that ends with
       STATUS 0x00000014). The ten runs still simulate 410 us. Back to back on a machine with a load
       of about 13 on 15 cores they took 33.9 to 37.1 s, against 31.1 to 37.4 s for the bench before
       the check, in three pairs of runs.

       The other four stay survivors, because none of them changes what the bench can reach.

       4 steps the count of ``STATE_INIT`` through 0, 5, 2, 7, 12, 9, 14, 11 to 8 and then returns to
       8 every fifth cycle. INIT ends in the first cycle with the count at 8 and ``tiles_ready`` high.
       The reset pipeline releases ``csr`` and the tiles at one edge and the clear takes 128 cycles
       whatever the inputs, so ``tiles_ready`` rises in the same cycle of INIT after every core reset.
       A probe in a scratch copy of ``csr`` found it to be cycle 133 of INIT (the first being cycle 0)
       after all 21 resets of the ten runs, power-up included. The mutated count is 8 in cycles 8, 13,
       18 and so on, 133 among them.
       The count's other value after INIT (12 against 8) is set to 0 before it is next read, on entry to
       a flush. A start held through the clear issues its first read 141 cycles after ``rst_n`` rises,
       with the mutant and without it.

       9 changes bits 39:18 of ``u_fetcher.pointer_addr``, and only its bits 4:2 are read (the word in
       the beat, and whether the extent takes a second beat).

       104 loads ``value_words[7]`` of the write merge in eight states of its core (idle, slot, offset,
       position, place, replay read, hold and hold write). Every value strobe is 0 in those states, and a
       word's strobe is set only when the word is written in the same cycle, so the change reaches only
       bytes 28 to 31 of value beats whose strobes for them are low. The interface defines no data for
       bytes that are not strobed. A probe in a scratch copy of the write merge counted 364,879 cycles in
       those states over the ten runs, none with a value strobe set.

       105 changes nothing until a job has issued 2^19 beats of A row pointers. That needs ``A_ROWS`` of
       4,194,289 or more, 16 MB of row pointers against the fabric model's 4 MB. The dispatcher walks at
       most one row a cycle, so such a job takes at least 4.2 million cycles, about 270 s of simulation
       at the bench's 14 simulated microseconds a second.
     - ``+test=errors`` and ``+test=registers`` catch 93. The engine's mutant check on the
       bench of 3b6710d catches 28 of 30 over all modules and 18 of 20 in control logic (17 before),
       and its notes name 4, 9, 104 and 105.
   * - R29
     - The stepping-B tile's mutant draw leaves mutant 15 alive: ``flag_clear_q`` of the missing-column flag
       stuck at 1, which clears the flag in every cycle after it is set, so the flag is no longer sticky.
       The runs that sign-off made on stepping B at a364a69 were those of stepping A's description, and
       none of them reads ``TILE_FLAGS`` after a missing column. The directed run
       ``+test=column_flag +stepping=b`` reads the flag after the damaged case, and fails on its bad input
       ``column_flag_not_sticky``, but it was not among them.
     - medium
     - The stepping-B design descriptions add the run ``+test=column_flag +stepping=b`` to the bench's
       runs (``scripts/patched_design.py``).
     - ``+test=column_flag +stepping=b`` among sign-off's runs of stepping B. Sign-off's bench and mutant
       checks of ``spg_tile_b`` with it pass 14 runs and catch 29 of 30 mutants over all modules and 19
       of 20 in control logic, and mutant 15 no longer survives. Survivors 16 and 101 are R25 and R26 in
       the patched tile.

Review of the top's grid over the tiles
---------------------------------------

The grid of release 1.1 was reviewed with only the requirements, the plan's section Power grid and IR drop,
the grid script and the built layouts, by a reviewer with no part in it, who tried to break it on current,
rules, routing, pins and stepping B. Currents and rules hold: no metal or cut over the tiles carries more
than 4.4 mA a micron or 0.24 mA a cut, the kit states no limit for either, and the deck's rules on M6 to
M9 and V6 to V8 over the whole die give no marker beyond those that sign-off does not judge (M8.S.6,
M8.S.8 and M9.S.8 between the narrow rows and pairs, and the via arrays' AUX.2). Stepping B's supply
wiring is identical to stepping A's. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan gave the sharing of current between stacks as the reason why the solver reads 3.7 mV at a
       tile's terminal against the 7.2 mV of one stack. The solver joins the pin's centre to the V6 node
       0.308 um away, so the M6 piece of 0.41 ohm is not modelled at all, and 3.7 mV is the three via
       levels alone at the 4.45 mA that the nearest stack carries.
     - low
     - The plan and the run record give that reason and the 5.7 mV (0.8%) with the M6 piece.
     - run record Top grid over the tiles 1, ``make ir-own`` on the new layout
   * - G2
     - The IR rows of both tops left ``signoff/pending`` before any sign-off run had loaded the tiles on the
       new grid. The run of the top's power and drop alone gives each tile no power, so its 0.54% is the
       top's own cells.
     - medium
     - The whole runs of release 1.1 settle it (run record Sign-off 7).
     - run record Sign-off 7
   * - G3
     - 17 VDD pieces of M7 only 32 nm wide stand at the east edge of the core beside u_tile3, each with a
       single row of V6 cuts onto a stub of M6. They pass the deck and carry nothing.
     - low
     - Not fixed in release 1.1 or stepping D, which has the same 17 pieces: clipping the spine's M7 at
       the core edge changes the grid of a released region for no electrical gain. Listed under Open items.
     - none
   * - G4
     - The supply pins moved from 32 straps a net, 1.6 um at 21.6 um, to 126 a net, 0.48 um at 5.508 um,
       a pitch that is no multiple of the 0.08 um M9 tracks. The integration notes gave the old pins.
     - low
     - The integration notes give the new pins and their offset from the tracks.
     - the integration notes, Power
   * - G5
     - The grid script takes the tiles' pin pitch of 5.4 um as a number, reads the first port of each pin
       and assumes the VDD shape of a pair lies above the VSS shape. A tile abstract with another pin
       pattern would misplace the M8 rows with no error. The script does stop on a tile off the pair
       pitch or not placed R0.
     - low
     - Fixed after release 1.1 (commit 0e8f4b7). The script takes the pitch, the pair gap and the pins'
       centre from every supply pin shape and stops on any other pattern. On release 1.1's routed top it
       writes the same grid as before, byte for byte, so release 1.1's layout stands.
     - ``make grid-pins-test``, which sees the grid defined with the built abstract and stopped on a copy
       with one VDD shape 1 nm off the pitch
   * - G6
     - The plan called 0.401 ohm a square for M8 and M9 the kit's. The platform gives those layers no
       resistance, and sign-off sets them to M7's sheet resistance.
     - low
     - The plan says so.
     - the plan, Power grid and IR drop
   * - G7
     - The global route of the new top has its tightest area at 114% on u_tile1's north edge, and no route
       log of the release grid was kept to compare with. No edge is short of tracks and the router ends
       with no violation.
     - low
     - None needed.
     - run record Top grid over the tiles 1

Review of the short-reset fix
-----------------------------

The fix of R27 was reviewed with only the requirements, the interface's reset section and the patch, by a
reviewer with no part in it, who tried to break it with probe tests of its own: each reset alone in
mid-traffic, an access in the first cycle after each reset, falls from 5 ps before to 5 ps after an edge,
part of the reset pipeline forced to resolve the other way, both resets overlapping, a core reset during a
job error's flush and during the row-buffer clear, test mode, and ``reg_rst_n`` alone. On stepping C every
probe passed but the two of R30 and R31, and on stepping B they failed at the first pulse between two
edges. The probes are in ``tests/checks/reset_probes``, and ``make spg_engine_d-reset-probes`` runs them on
stepping D, where every probe passes but the same two. With the bench of stepping D, whose flush check
finds R35, ``probe_flush`` fails on stepping C.
Sign-off's mutant check of stepping C draws from the patched RTL and leaves the four survivors of R28 (4,
9, 104 and 105) and no other. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R30
     - The crossbar, the allocator and the write merge take tile outputs, and a tile clears its port
       registers two edges after its reset arrives, so those units need three reset edges. The fix gives
       them exactly three, with no edge to spare. A runt on ``rst_n`` that clears only the synchronizer's
       first flop gives two, and the next job fails (seed 1: ``rand0: job still busy after 58524
       cycles``, seed 4: ``byte 0x00000038b8 of C written twice``). With every unit behind the pipeline
       held in reset for exactly two edges four of six seeds fail, and for three edges all pass.
     - medium
     - Not fixed in steppings C and D. The interface requires a pulse that clears both flops of the
       synchronizer. A later stepping could release those units no earlier than the tiles with two spare
       flops on their reset.
     - ``probe_runt``, a listed miss of ``make spg_engine_d-reset-probes`` (seeds 1, 3 and 4: ``crossbar out
       of reset takes a request of tile 0, whose reset is pending``), and ``probe_length +edges=3``, which
       passes
   * - R31
     - In test mode with ``scan_en`` low the synchronizer is bypassed, and a core reset across one edge
       gives the units two reset edges, for the same cause as R30 (stepping C, seed 5: ``rand0: 51 memory
       words differ from expect.hex``; stepping B, seed 1: ``write address taken while the write master is
       in reset``).
     - low
     - Not fixed. Functional operation in test mode is not specified, and a capture cycle resets the
       core through the scan flops.
     - ``probe_test_mode``, a listed miss of ``make spg_engine_d-reset-probes`` (seeds 7, 9 and 16 with the
       bench of stepping D, whose checks and fabric knobs moved the seeds that show it from 3 and 5)
   * - R32
     - Every register of the reset pipeline now takes the synchronizer's asynchronous fall, where only
       ``reset_stage`` did. ``csr_rst_n`` drives ``access_valid`` into ``core_ack`` and ``core_rdata`` of the
       register front end, which the core reset does not reset, and a metastable ``csr_rst_n`` has less
       than a cycle to settle there. The functional constraints said that the reset ports reach only the
       synchronizer flops.
     - low
     - The constraints and the stepping-C crossing reason now say that the outputs and the pipeline take
       the fall through the synchronizer's clear, and why the false paths still hold. No failure was seen
       in 256 falls with part of the pipeline forced the other way. Since R36 the paths through the clear
       keep the one-period bound. Timed flat at SS, with the synchronizer's output at its reset value,
       the 30 registers that sample it have at least 133.1 ps to settle, and 231.2 ps into ``core_ack``
       and ``core_rdata`` (run record Reset settling 1). The library gives no metastability constant, so
       no failure rate is computed.
     - ``probe_mix`` and ``probe_window``
   * - R33
     - The port gate of R27 changes no outcome that a simulation can reach once the pipeline gate is in.
       A copy of stepping C without it passes ``+test=short_reset`` at all 12 seeds. With the pipeline gate
       the masters' reset arrives at the edge after ``core_reset_n`` falls, and ``csr_rst_n`` and the masters'
       reset rise at the same edge, so ``core_reset_n`` is low in every cycle in which ``csr_rst_n`` is low and
       the masters still hold their state. A mutant that removes the gate would survive the bench.
     - low
     - None. The gate stays as R27 gives it, since it closes the ports by construction, whatever the
       reset pipeline's length. Its paths are not the top's worst in sign-off, whose setup margin is
       +43.4 ps against stepping B's +43.5 ps.
     - none

Drain and tag faults
--------------------

Steppings A to C of the top lose or misplace C data with legal input and report no error (R34, R35), and
their functional constraints cut reset paths that the plan bounds (R36). Stepping D mends all three and is
laid out anew. R37 to R39 were found while the fix was made and are not fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R34
     - The write merge marks the tag of every offset that the allocator emits as known, a row of count 0
       or with no entry too, and only a row that finishes writing clears it. Such a row never drains, so
       its bit stays set until ``rst_n``, across jobs. A later row of that tag that drains while a long
       symbolic phase holds back the prefix sum is placed at its window slot, which still holds its count
       (``empty_row_tag``: row 64 written over entries 8 to 15, ``byte 0x000000397c of C written twice``).
     - high
     - Stepping D: the bit is set only for an offset without ``count_done_valid``, which the allocator
       raises in the same cycle for a row of count 0. Every other per-tag state of the write merge, the
       allocator and the dispatcher was checked for such rows and across job ends.
     - ``+test=empty_row_tag``, which fails on stepping C
   * - R35
     - ``csr`` leaves the drain in the first cycle in which both masters report idle, but a request that
       enters a master in that cycle is counted only from the next. The flush then resets a master with a
       burst owed. On the read side the beats are offered to the next job, which hangs. On the write side
       the late response wraps the 8-bit count to 255, so a later erroring job never leaves the drain and a
       job without error ends before its last write response.
     - high
     - Stepping D: ``read_idle`` also needs no address push, and ``write_idle`` no burst address and no
       data push. No other requester or master the flush resets can move traffic in a cycle that the drain
       takes as idle (the dispatcher gates its requests with the abort, and the write merge opens no burst
       or pointer beat under it).
     - ``+test=drain_read_push`` and ``+test=drain_write_push``, which fail on stepping C, and the fabric
       model's check in every run that nothing is outstanding when a flush begins
   * - R36
     - The functional constraints cut every path from ``rst_n`` and ``reg_rst_n`` to a register data pin,
       with the reason that with ``test_mode`` low the ports reach only the synchronizer flops. Through
       the synchronizers' clears they reach ``reset_stage``, the reset pipeline, the masters' registers
       behind ``port_enable``, and the register front end, unbounded.
     - medium
     - The false path keeps only the paths that enter the test-mode bypass gate from a port, and the
       paths through the clears keep the one-period bound of the common constraints, with the timer's
       clear arcs enabled.
     - sign-off timing of stepping D
   * - R37
     - ``known`` and ``held`` of the write merge are not cleared when a job starts. Since R34 both are 0 at
       every job end, and a flush clears them, but a future path that left a bit set would carry it into
       later jobs.
     - low
     - Not fixed.
     - none
   * - R38
     - The 8-bit ``outstanding`` counts of both masters wrap without a check. A response or last beat with
       nothing outstanding, which only a faulty fabric gives since R35, keeps the master from reporting
       idle until a core reset.
     - low
     - Not fixed.
     - none
   * - R39
     - Under the abort the fetcher drops a request that the read master has not taken, without a
       handshake. The interface is internal and the master takes a request only on a push, so nothing
       reaches AXI.
     - low
     - Not fixed.
     - none
