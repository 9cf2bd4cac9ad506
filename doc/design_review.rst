Okushiri-SPG design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below has a failing case worked through the plan, and the plan
was fixed as shown. Findings R1 to R15 come from that review, S1 to S6 from a second review of the fixed
plan, and R16 to R20 were found while the specification was written. Test cases are those of tests/cases.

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
     - every case from random RAM contents, the core reset in mid-row, gate-level simulation from a
       random start
   * - R2
     - The bitmap RAM needs 16 writes and 16 reads a row, 48 accesses with the drain, so the reference
       row takes 32 cycles instead of 8 (25% of the rate).
     - high
     - Bitmaps pass from the symbolic unit to rank and to the drain's copy in flops. The RAM holds only
       rows beyond the next one and moves only the words that the row's occupancy mask marks.
     - ``workload`` figure, ``shared_beats`` (more queued rows than bitmap registers)
   * - R3
     - The A-queue RAM is written on arrival and read by both phases, three accesses an entry on one
       port, 67% of the rate at B rows of 8.
     - high
     - The symbolic unit takes each entry from the arrival register, so the RAM sees one write and one
       read an entry.
     - ``workload`` figure
   * - R4
     - A slot is held for five cycles, so a C row of 8 entries reused every 2 cycles runs at 40 to 47%.
     - high
     - The last add stage's sum is forwarded to the adder (a slot takes an update every third cycle),
       and C rows of at least 12 entries are a rate condition.
     - ``slot_distance`` bit-exact, ``workload``
   * - R5
     - An 8-entry B row packed from entry 8k + 2 needs 7 words for 8 products (57%).
     - high
     - Every B row starts on a block boundary, and the rate is stated for B rows of a multiple of 8
       entries.
     - ``rand0`` to ``rand3`` (lengths not a multiple of 8), ``workload``
   * - R6
     - Even and odd extent RAMs give two lookups a cycle only when parities alternate, one a cycle for
       all-even B rows (50%).
     - medium
     - Both RAMs hold the same table.
     - ``even_rows``
   * - R7
     - A 2,000-row panel selects B row 1,200, and a 512-row table without tags reads row 176's extent,
       giving wrong products silently.
     - high
     - The extent table is a 256-set direct-mapped cache with tags, filled in batches. A B row over
       1,024 entries stops the job with cause 3.
     - ``big_panel``, ``err_long_brow``
   * - R8
     - An A row of 300 entries fills the 256-entry queue before its symbolic phase ends, and nothing can
       free an entry.
     - high
     - A row longer than a tile's queue is sent in pass 1 (symbolic only) and pass 2 (numeric only).
     - ``long_row``
   * - R9
     - A core reset after 6 of 16 write beats leaves the fabric waiting for 10 more, and the next job's
       beats land at the abandoned burst's addresses.
     - high
     - ``rst_n`` is ARESETn of both AXI interfaces, and integration resets the router stop's side with it.
     - core reset in mid-burst with the fabric model reset, integration notes
   * - R10
     - Stepping B's rotating priority adds three gate levels from spares up to 40 um away, 110 to 190 ps,
       against 60 ps of slack held in a path that cannot change after freeze.
     - high
     - A group of strong SLVT spares and two flops sits inside the issue-check region. The slack held is
       set by a trial of the stepping-B script on stepping A's routed database, at least 60 ps.
     - trial ECO run before freeze, stepping-B sign-off
   * - R11
     - An RVT register stage of 700 ps ends at 917 ps with derates and uncertainty, and a 700 ps path
       into a clock-gate enable misses by 26 to 100 ps.
     - medium
     - Registers and clock buffers are LVT. Stages are planned for 650 ps, clock-gate enables for 550 ps.
     - placed timing at SS
   * - R12
     - In stepping B the flag and clear paths between tile 3 and the register block run about 500 um
       through spare inverters, 1.0 to 1.4 ns against 0.9 ns.
     - medium
     - A spare flop sits beside each spare pin, and the paths cross the spine through spare flops used
       as pipeline registers.
     - stepping-B sign-off of both levels
   * - R13
     - The write port's four C entries a cycle leave out row pointers and beats shared by rows of two
       tiles, so at 4 products an entry the engine reaches about 15 products a cycle.
     - medium
     - At least 5 products a C entry is a rate condition. Shared beats are merged in registers or
       written with strobes.
     - ``workload``, ``shared_beats``
   * - R14
     - A dense row in tile 0 holds every later row's offset for 256 cycles, and tiles 1 to 3 stall with
       both accumulators full.
     - medium
     - The write merge holds drained rows by tag until their offsets are known, and rows in flight of
       similar length are a rate condition.
     - ``dense_row``
   * - R15
     - A core reset between the core's acknowledge and the front end's sample clears the read-data
       register, and a read is acknowledged with mixed bits.
     - medium
     - The core-side read-data register has no reset.
     - core reset during a register read

Worked without a failure: the tile and top outlines (136 x 146 um at 62%, 584 x 266 um at 2.2:1), macro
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
     - ``self_conflict``, ``big_panel``
   * - S2
     - With B_ROWS of 600,000, B rows 5 and 524,293 have the same set and the same 11-bit tag, so the
       second reads the first's extent.
     - high
     - Index bits 31:19 are held in one register a batch, and a lookup whose upper bits differ is a
       conflict.
     - ``alias``
   * - S3
     - An update four cycles after another of the same slot reads the word in the cycle in which it is
       written, which the RAM does not define.
     - high
     - The W2 register holds the written sum one more cycle and forwards it. The RAM model returns X for
       a read during a write of the same word, so a missed case shows as X.
     - ``slot_distance``
   * - S4
     - A stalled tile stops taking responses while it holds a shared B bank, and an earlier row in
       another tile waits for that bank.
     - high
     - A tile requests a word only after reserving its response's place, so responses never stall and a
       lane stall only stops new requests.
     - ``slot_distance``, ``lane_conflict``
   * - S5
     - A job stopped by an error leaves a partial row in a tile's accumulator and queue, and the next
       job adds to it.
     - high
     - After an error the engine takes every outstanding AXI response, then resets the tiles (clearing
       their row buffers), dispatcher, fetcher, allocator, crossbar and write merge before ``busy``
       falls.
     - ``err_long_brow`` and ``err_brow_range``, each followed by ``rand0`` in the same run
   * - S6
     - A core reset of a few cycles after a completed register write lowers the acknowledge while the
       request is still high, and the core executes the write again (a second start, say).
     - medium
     - The core-side request synchronizer and acknowledge are outside ``rst_n``, and the acknowledge
       clears only when the synchronized request is low.
     - short core reset while ``reg_ack`` is high, during ``rand0``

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
     - An update whose word is written by the update at distance 4 in the other half stalls one cycle.
     - ``lane_conflict`` (rows 30 and 35)
   * - R17
     - Tags are 6 bits and nothing stops their reuse. In ``dense_row``, tile 0 spends about 700 cycles
       on row 60 while tiles 1 to 3 finish the short rows after it. Row 124 gets tag 60 while row 60 is
       still in tile 0, and its count and drain beats are taken as row 60's.
     - high
     - The tag of row r is r mod 64, and row r is sent only after row r - 64 is retired.
     - ``dense_row``, ``shared_beats``
   * - R18
     - A set's word holds an 11-bit tag, a 10-bit start and an 11-bit length, all 32 bits, so no valid
       bit fits. After a batch closes, B row 17 (tag 0) hits the cleared word (tag 0, length 0) and its
       products are lost.
     - high
     - The valid bits are 256 flops beside the RAMs, cleared in one cycle when a batch closes.
     - ``big_panel`` (rows of tag 0 after each close)
   * - R19
     - An A row with no entry is not sent to a tile, so no tile reports its count, and the allocator
       waits for it for ever. ``rand0`` hangs at row 1.
     - high
     - The dispatcher gives the allocator a count of zero for such a row.
     - ``rand0`` to ``rand3``, ``shared_beats``
   * - R20
     - The review's reference row has B rows of 8 entries, so the four tiles need two A entries a
       cycle. The dispatcher sends one A entry a cycle, and the engine reaches 8 products a cycle (50%).
     - medium
     - B rows of at least 16 entries are added to the rate conditions, and the sustained workload has
       B rows of 16. A second send path would restore B rows of 8 and has not been taken.
     - ``workload`` figure
