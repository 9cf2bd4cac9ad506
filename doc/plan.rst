Okushiri-SPG engine specification
=================================

Okushiri-SPG multiplies two sparse FP32 matrices in CSR form, C = A x B, one 1,024-column panel of B at
a time. Each row of C is built by Gustavson's method in two phases inside a tile. The symbolic phase ORs
the column sets of the B rows that the row's A entries select into a 1,024-bit bitmap and counts it. The
numeric phase multiplies every A entry by the entries of its B row and adds each product into the slot
given by the rank of its column in the bitmap. A row of C therefore leaves the tile compacted and in
column order. The allocator turns the row counts into CSR offsets, and the write merge writes values,
column indices and row pointers to memory.

What is seen at the ports and registers is specified in the Okushiri-SPG interface. This document
specifies how the engine is built behind them.

Levels and size
---------------

The engine is implemented in ASAP7 at 1.11 GHz (900 ps) as two levels. The tile is hardened once and
placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``spg_engine``
     - 1
     - 32,000
     - 12
   * - tile
     - ``spg_tile``
     - ``u_tile0`` to ``u_tile3``
     - 72,000 each
     - 10 each

The engine holds 4 x 72,000 + 32,000 = 320,000 planned cells and 12 + 4 x 10 = 52 macros. The sizing
parameter is ``LANES``, the multiply lanes of a tile, a localparam of ``spg_pkg`` (planned 4, accepted 2
to 4). The tile is instantiated with no parameter override. After the first synthesis ``LANES`` is set
within its range to come nearest 320,000 placed cells. It is 2: the engine places 372,871 cells at 2 lanes
and 427,783 at 4, and 3 lanes are not offered because groups of three entries would cross the eight-entry
column words (run record Sizing: LANES).

Data flow
---------

A job runs in these steps, most of them overlapped.

#. ``csr`` copies the job registers at the start and pulses ``cfg_clear`` to every tile.
#. ``axi_rd`` reads A's row pointers, column indices and values (AXI IDs 0, 1 and 2) in row order.
#. ``dispatcher`` looks up two A entries a cycle in the B row extent table. On a miss ``fetcher`` reads
   the B row's pointers, column indices and values (IDs 3, 4 and 5) and appends the row to the B-panel
   banks.
#. When every B row of an A row is resident, ``dispatcher`` sends the row in pass 0, entry after entry, to the
   least-loaded tile on ``arow``.
#. In the tile, ``symbolic`` requests the B column words of each entry, ORs them into the row's bitmap
   and sends the count on ``alloc``. ``b_request`` then requests the value and column words again for
   the numeric phase, and the lanes add each product into its slot of the filling accumulator.
#. When the numeric phase of the row's last entry ends, the accumulators swap and ``drain`` sends the
   row's (column, value) pairs on ``drain``.
#. ``allocator`` prefix-sums the counts in row order into offsets and emits C's row pointers.
   ``write_merge`` places each drained row at its offset and ``axi_wr`` writes C (IDs 0, 1 and 2).
#. ``busy`` falls after the last write response.

Units
-----

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``reg_front``
     - ``reg_clk`` side of the register port, the core-side request synchronizer and the acknowledge
   * - ``csr``
     - core-side registers, job control and status, the per-tile status read path
   * - ``axi_rd``
     - AXI4 read master for A's arrays, B's row pointers and B rows
   * - ``fetcher``
     - fills the B-panel banks and the extent table from read data on a miss of the dispatcher's lookup
   * - ``dispatcher``
     - looks up two A entries' B row extents a cycle, closes batches, chooses the pass of each row and
       sends it to the least-loaded tile
   * - ``allocator``
     - prefix-sums row counts into CSR offsets in row order, with a reorder window of 64 rows, and
       emits C's row pointers
   * - ``xbar``
     - registered 4x8 crossbar between the eight B banks and the four tiles, two bank words a tile a
       cycle, round-robin arbitration at each bank
   * - ``write_merge``
     - merges the drained rows into the two write-combining buffers (values and column indices),
       holds a row by its tag until its offset is known, and forms AXI4 write bursts
   * - ``axi_wr``
     - AXI4 write master

The top also holds the two reset synchronizers, the reset pipeline that drives each tile's ``rst_n``,
and the test-mode bypass of the synchronizers.

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``tile_ports``
     - a register on every tile port, next to its pin
   * - ``a_queue``
     - A entries of up to 16 queued rows (value, B row start and length, tag, last) in the A-queue RAM
   * - ``symbolic``
     - takes each A entry from the arrival register as it is queued, requests its B column words, ORs
       the columns into the working bitmap, counts it and reports the count on ``alloc``
   * - ``b_request``
     - requests B value and column words for the numeric phase, with a prefetch window for the
       7-cycle latency
   * - ``rank``
     - holds the next row's and the active row's bitmaps with the active row's 16 prefix counts, and
       gives each product its slot
   * - ``lane`` (``LANES`` copies)
     - FP32 multiply of the A value and the B value, then a read-modify-write of the slot in the
       filling accumulator with forwarding
   * - ``issue_check``
     - in one cycle compares the group's slots with every in-flight update, arbitrates the row-buffer
       banks and produces the stall
   * - ``drain``
     - walks its own copy of the draining row's bitmap, reads the draining accumulator, sends
       (column, value) pairs to the write merge and writes zero behind itself

B-panel cache
-------------

Banks and blocks
~~~~~~~~~~~~~~~~

The eight banks (``fakeram_256x128``) hold 8 x 256 = 2,048 words of 128 bits, word-interleaved. B entries
are stored in blocks of eight entries in three words, two value words of four FP32 values and one column
word of eight 16-bit indices (the encoding is in the Okushiri-SPG interface, section B-panel banks and
words). 2,048 / 3 gives 682 blocks (5,456 entries). Every B row starts on a block boundary, so a row of L
entries takes ceil(L / 8) blocks and the longest legal row (1,024 entries) takes 128.

Extent table
~~~~~~~~~~~~

The extent table has 256 sets, direct-mapped on the B row index. A set's word (``fakeram7_256x32``)
holds the tag (index bits 18:8, 11 bits), the start block (10 bits) and the length (11 bits), which use all
32 bits. The valid bits are 256 flops beside the RAMs, so that the table is cleared in one cycle when a
batch closes. Index bits 31:19 are not in the word. They are held in one register a batch, set by the
batch's first fetch, and a lookup whose upper bits differ from that register is treated as a conflict.
B rows 5 and 524,293 (5 + 2^19) share set and tag and are told apart only by that register.

Both RAMs hold the same table and are written together, so two lookups a cycle never collide. Two
lookups in one cycle that miss on the same B row fetch it once. Two lookups in one cycle of one set with
different B rows are handled in row order, so the second finds the set taken by the first and is a
conflict.

Batches
~~~~~~~

A lookup hits when the set is valid, the tag matches and the upper bits match the batch register. A
miss in a free set with enough free blocks makes the fetcher read the row's two pointers and its entries
and append them at the next free block. Otherwise the lookup is a conflict.

A conflict closes the batch. The dispatcher stops sending, waits until ``load_count`` of every tile is
zero and nothing is in flight on ``arow``, clears the valid bits, resets the free-block pointer and
starts a new batch. ``load_count`` counts A entries taken by the tile whose B words have not all
arrived, so at that point no tile reads a bank again until a new batch has been filled.

The batch rules keep every tile able to finish what it holds.

- A pass 0 row is sent only when all its B rows are resident. The dispatcher looks up and fetches every
  entry of the row before it sends the first one. A conflict with a B row of an earlier row closes the
  batch, and the row is tried again in the new batch.
- The dispatcher holds the A column indices of up to 56 entries for these lookups (a ring of 64 entries,
  less up to 7 for the alignment of the row's start). A longer row is sent in pass 1 and pass 2, which
  also covers every row longer than a tile's queue of 256 entries.
- A batch is closed only before a pass 0 row, never between two of its entries.
- A row that cannot be resident in one batch is sent in pass 1 and then in pass 2. This is a row that
  meets a conflict in a batch that holds only its own B rows, because its B rows conflict among
  themselves (B rows 5 and 261 share set 5), differ in upper bits, or need more than 682 blocks
  together. In these two passes the dispatcher may close a batch between two entries,
  because an entry in pass 1 or pass 2 needs only its own B row resident.
- The write merge always admits a row whose offset is known (see Write merge and allocator).

Without these rules the engine can hang. If tile 0 has taken the entry of B row 5 of a row and the
batch closed before the entry of B row 261, tile 0 waits for a bitmap that needs the later entry, while
tile 1 holds later complete rows whose offsets need tile 0's count and the close waits for tile 1.

Dispatcher
----------

Tile choice and tags
~~~~~~~~~~~~~~~~~~~~

The dispatcher takes rows in row order and sends one A entry a cycle. Each row goes to the tile with the
fewest queued A entries, the lowest tile index on a tie. The count is the tile's ``load_count`` plus the
entries sent to it in the last eight cycles, which ``load_count`` does not show yet because of the round
trip through the port registers. The entries of one row go to one tile. A row in pass 1 and pass 2 goes
to the tile chosen for pass 1 in both passes, and no later row is sent until its pass 2 has been sent.

The tag of row r is r mod 64. Row r is not sent before row r - 64 has been retired, which means that the
allocator has given its offset and the write merge has taken its last drain beat (a row of count 0 has
none). This keeps tags unique among the rows in flight.

An A row with no entry is not sent to a tile. The dispatcher passes its count of zero to the allocator
itself, so the prefix sum does not wait for it.

Passes
~~~~~~

.. list-table::
   :header-rows: 1

   * - pass
     - sent when
     - the tile
   * - 0
     - the row has at most 56 entries and all its B rows are resident in the current batch
     - queues each entry and takes it for the symbolic phase from the arrival register, then uses it
       again for the numeric phase
   * - 1
     - the row has more than 56 entries or cannot be resident in one batch
     - takes each entry for the symbolic phase only and does not queue it
   * - 2
     - after every entry of the row has been sent in pass 1
     - queues each entry for the numeric phase only, using the bitmap that pass 1 built

In every pass the entries of a row are sent in row order and the last one has ``last`` set. The row's
count goes out on ``alloc`` when the symbolic phase of its last entry ends (pass 0 or pass 1). The row is
drained when the numeric phase of its last entry ends (pass 0 or pass 2). A row whose count is 0 is not
drained.

Tile pipeline
-------------

A entries and bitmaps
~~~~~~~~~~~~~~~~~~~~~

The A-queue RAM (``fakeram_256x64``) holds up to 256 queued entries of up to 16 rows. Each entry is
written once on arrival and read once for the numeric phase, because the symbolic unit takes it from the
arrival register. At B rows of 8 entries an entry is consumed every two cycles, so the single port is
busy every cycle.

The working bitmap (symbolic), the next row's bitmap, the active row's bitmap with its 16 prefix counts,
and the drain's copy are flops. Rows beyond the next one wait in the bitmap RAM (``fakeram_256x64``,
16 rows of 16 words). A 16-bit occupancy mask a row marks the nonzero words, and only those words are
written and read.

Slots
~~~~~

The slot of a product is the rank of its column in the active row's bitmap, which is the prefix count
of the column's 64-bit word plus the number of bits below the column in that word. A product whose column has
no bit in the active bitmap is dropped and writes no slot, but counts as retired.

Slot s (0 to 1,023) of an accumulator is stored as follows.

.. list-table::
   :header-rows: 1

   * - field
     - accumulator 0
     - accumulator 1
   * - bank
     - s mod 4 (banks 0 to 3)
     - 4 + s mod 4 (banks 4 to 7)
   * - word
     - (s / 4) mod 128
     - (s / 4) mod 128
   * - half
     - s / 512 (half 0 is bits 31:0)
     - s / 512

Four consecutive slots are in four different banks. The drain therefore reads four slots a cycle, and
lanes whose columns have consecutive ranks never conflict.

Lanes and groups
~~~~~~~~~~~~~~~~

The lanes work in lock step on groups. A group is up to ``LANES`` entries of one A entry's B row, entries
``LANES`` j to ``LANES`` j + ``LANES`` - 1, and lane i takes entry ``LANES`` j + i. A value word of four
values serves 4 / ``LANES`` groups in turn and a column word of eight columns 8 / ``LANES``. All lanes of
a group share the A value. A group issues to the row buffers in one or more cycles, because a lane that loses a bank or
must wait issues later. The next group enters the issue check only when the whole current group has
issued. The lanes of one group always have different slots, because the columns of a B row are distinct.

Read-modify-write
~~~~~~~~~~~~~~~~~

Each update passes six stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I
     - issue check, with the read address registered into the RAM at the end of the cycle
   * - R
     - RAM data out
   * - A1, A2, A3
     - FP32 add, with the rounded sum in the A3 register
   * - W
     - the A3 sum is written with the write mask of its half

Let d be the distance in cycles between the issue of an update U and a later update V of the same slot.

.. list-table::
   :header-rows: 1

   * - d
     - V's operand
     - reason
   * - 1, 2
     - V stalls
     - U's sum does not exist yet when V's adder starts
   * - 3
     - U's A3 register
     - V's A1 is U's W cycle
   * - 4
     - the W2 register (U's sum held one more cycle)
     - V's read meets U's write in the same cycle, which the RAM does not define
   * - 5 or more
     - RAM data
     - U's write is complete

A slot therefore takes a new update every third cycle at most. The same word also holds slot s + 512 (or
s - 512) in its other half. When V's word is the word that the update at distance 4 writes, but V's slot
is the other half, V stalls one cycle, because the RAM read would overlap the write of that word and no
forwarding path holds V's half. This can only happen in a C row of more than 512 entries.

The rule behind the table holds if an implementation detail moves a stage. A slot never takes a RAM read
that overlaps a write of the same word, and forwarding covers every distance that does not stall.

Issue check
~~~~~~~~~~~

In one cycle the issue check compares the group's remaining slots with every in-flight update at a
stall distance, arbitrates the four banks of the filling accumulator, and produces one stall. The stall
distances are 1 and 2 for the same slot, and, for the other half of the same word, the distance at which
V's read meets the earlier write of that word. In stepping A the lower lane wins a bank. The stall holds the lane
operand registers and everything before them, and drives ``xbar_rsp_ready`` low through a register. Its
inputs come from registers and its outputs go to registers.

Responses from the crossbar never stall. ``b_request`` and ``symbolic`` request a word only when a place
for its response is reserved, and keep at least seven words a port in flight to cover the 7-cycle latency
at full rate. A lane stall only stops new requests. A stalled tile therefore never holds a bank that
another tile needs.

Drain
~~~~~

At the accumulator swap the drain takes its own copy of the row's bitmap. It walks the bitmap in column
order and sends up to four (column, value) pairs a cycle, reading slots 0, 1, 2 and so on of the draining
accumulator and writing zero behind itself with the write mask of the half. The draining accumulator is
zero again when the drain ends.

Zeroing after reset
~~~~~~~~~~~~~~~~~~~

After the tile's ``rst_n`` rises, every word of the eight row-buffer banks is written to zero in 128
cycles, all write ports at once, and ``arow_ready`` stays low until then. No power-up value or partial
sum of an abandoned job can reach a sum.

Order of additions
------------------

The products of one C entry are added in program order, which is A entries in row order and, for one A
entry, B entries in row order. The distance rules keep the order within a slot, and a group never
overtakes the one before it. Bank arbitration only orders lanes of one group, which have different slots.
Stepping B's rotating priority therefore gives the same bits as stepping A, and C is bit-exact against the
reference model.

Write merge and allocator
-------------------------

The allocator takes a count from every tile in every cycle and the zero counts of empty rows from the
dispatcher. It holds counts by tag in a reorder window of 64 rows, adds them in row order, and gives each
row its offset. C_ROWPTR[i] is the offset of row i, and C_ROWPTR[A_ROWS] is C_NNZ.

The write merge takes drain beats into the values buffer and the column-index buffer
(``fakeram7_64x256``) and holds a row by its tag until its offset is known. Rows without an offset may
fill only part of the buffers. When that part is full, the write merge lowers ``drain_ready`` of the
tiles whose drained row has no offset, and keeps the rest for rows with a known offset. A beat shared by
two rows is merged in registers when both rows are present and is otherwise written once for each row
with strobes, so every byte of C is written once.

Errors
------

.. list-table::
   :header-rows: 1

   * - cause
     - detected
   * - 1
     - an RRESP of SLVERR or DECERR
   * - 2
     - a BRESP of SLVERR or DECERR
   * - 3
     - the fetcher reads a B row extent longer than 1,024 entries
   * - 4
     - the dispatcher reads an A column index not below ``B_ROWS``

The first error of a job sets ``cause``, the lowest cause on a tie in one cycle. The engine then issues no
new AXI address, completes every write burst whose address it has sent, and takes every outstanding read
beat and write response. It then resets the tiles (clearing their row buffers), the dispatcher, fetcher,
allocator, crossbar and write merge. ``busy`` falls when the tiles have finished zeroing, so that no
partial row of the stopped job is left for the next one.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 0.900 ns (1.11 GHz)
     - the whole engine except the register front end
   * - ``reg_clk``
     - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - the register front end
   * - both in mode ``shift``
     - ``clk``, ``reg_clk``
     - 10 ns (100 MHz)
     - scan shift

Resets
~~~~~~

Each domain has its own reset, ``rst_n`` and ``reg_rst_n``, asserted asynchronously and released through
a two-flop synchronizer in its own domain. Every other register has a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. Each tile's ``rst_n`` is a registered copy from the top's
reset pipeline, which also asserts it after a job error, so the tile has one clock and no asynchronous
input. In test mode the synchronizer outputs are taken from ``rst_n`` and ``reg_rst_n`` directly, so
that scan controls them.

The core-side request synchronizer and the acknowledge register are outside ``rst_n``, and the
acknowledge clears only when the synchronized request is low. If they were reset with the core, a short
core reset after a completed access would lower the acknowledge while the request is still high, and the
core would execute the access a second time. The core-side read-data register has no reset, so a core
reset between the acknowledge and the front end's sample cannot change the bits being sampled.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - no AXI channel is valid or ready, a job in flight is abandoned and the job registers return to
       their reset values, every tile is idle. The fabric side of both AXI ports is reset with the same
       signal.
   * - ``rst_n`` low during a register access not yet executed
     - the front end holds the request, and the core executes it once after ``rst_n`` rises and the
       tiles are out of reset
   * - ``rst_n`` low after an access was executed and acknowledged
     - the acknowledge stays high until the request falls, and the access is not repeated. A written
       register has its reset value after the reset.
   * - ``rst_n`` rises
     - every tile zeroes its row buffers (128 cycles) with ``arow_ready`` low. ``STATUS.busy`` reads 1
       during that time.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low. A request that the core side has taken is completed by the core (a write is
       performed once), but its acknowledge is not passed to the port. A request that the core side has
       not taken is dropped. The core keeps running and a job in flight continues.

The testbench applies each reset alone in mid-traffic and makes an access in the first cycle after each
reset ends.

Modes
~~~~~

There are two timing modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1, both clocks at 10 ns). Every clock gate is an ICG cell behind a wrapper, with its test
enable on ``scan_en``.

Register crossing
~~~~~~~~~~~~~~~~~

The register port crosses into the core by a four-phase request and acknowledge handshake. The request
and the acknowledge each pass a two-flop synchronizer. Address, write data and read data are held stable
by the protocol while they are sampled. Every crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (0.9 ns).

Scan
----

The engine has 20 scan chains. Chains 4t to 4t + 3 pass through tile t, and chains 16 to 19 are the
top's own. Every chain stays in one clock domain. The top's ``reg_clk`` flops form chain 19, and chains
16 to 18 hold the top's ``clk`` flops. No chain ends on the first stage of a synchronizer, so
``scan_out`` is never driven from a flop that samples an asynchronous signal. The ``clk`` chains of a
level are balanced to within one flop when they are stitched by location after the first global
placement. In the tile
the chain pins are on the north edge with the other ports, and in the top on the west edge.

B request latency
-----------------

A B-entry request reaches its lane within 7 cycles of the tile's request port register, without
contention.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - ``xbar_req`` port register
     - tile, north edge
   * - 1
     - crossbar request register
     - spine, beside the bank
   * - 2
     - SRAM read
     - bank
   * - 3
     - bank output register
     - spine, beside the bank
   * - 4
     - return register after the 8:1 select
     - spine, above the tile
   * - 5
     - ``xbar_rsp`` port register
     - tile, north edge
   * - 6
     - lane operand register
     - tile, lanes

Cycle 7 is the one spare stage, for a repeater register on the longest horizontal run if placement
needs it. The prefetch window of seven words a port is sized from this table.

Bandwidth and sustained rate
----------------------------

A tile takes two 128-bit bank words a cycle. In the numeric phase the lanes use ``LANES`` values (port 0)
and ``LANES`` columns (port 1) a cycle, that is one value word and half a column word at four lanes, and
half of that at two. The symbolic phase of a queued row uses the rest of port 1. At four lanes the eight
banks give exactly the two words a cycle of each of the four tiles, so the crossbar has no margin. At two
lanes the tiles use about half of it.

A B row of L entries costs ceil(L / 4) value words and ceil(L / 8) column words in each phase, ceil(L / 4)
+ 2 ceil(L / 8) words in all. For L a multiple of 8 that is L / 2 words, one word a port for every four
entries, and the lanes are never short of data.

The engine uses 4 ``LANES`` / L A entries a cycle. The dispatcher sends one a cycle, so at two lanes B
rows of 8 entries keep every lane busy, and at four lanes the full rate needs B rows of at least 16
entries. The two
lookups a cycle give the lookahead room to fetch misses ahead of the sender. One A entry takes 8 bytes a
cycle of the read port, a quarter of its width, and the rest serves B fetches.

A slot takes a new update every third cycle. In a stream whose A entries each cover the C row, the same
slot returns after n / 4 groups for a C row of n entries, so n must be at least 12.

The write port carries one 32-byte beat a cycle, 8 values, 16 column indices or 8 row pointers. A C entry
costs 3/16 of a beat and a row 1/8 of a beat for its pointer, 5.3 C entries a cycle at best. A beat
shared with a row drained by another tile is written once for each row when the two rows are not in the
buffer together. At one such extra beat a row, a row of 16 entries costs 3 + 1/8 + 1 beats, which gives
about 3.8 C entries a cycle. 16 products a cycle at four lanes then need 16 / 3.8 = 4.2 products for every
C entry, so the condition is set at 5, which also covers the 8 products a cycle of two lanes.

The sustained rate is one product a lane a cycle, 4 ``LANES`` a cycle for the engine (8 at ``LANES`` = 2),
on a stream that meets every condition below.

.. list-table::
   :header-rows: 1

   * - condition
     - reason
   * - no crossbar or row-buffer bank conflicts
     - the crossbar has no margin and a bank conflict stalls a group
   * - B rows whose length in the panel is a multiple of 8 entries (at four lanes, at least 16)
     - other lengths waste part of a word, and the dispatcher sends one A entry a cycle
   * - C rows of at least 12 entries
     - a slot takes an update every third cycle
   * - at least 5 products for every C entry
     - the write port carries about 3.8 C entries a cycle
   * - the stream's B rows resident in one batch, and rows in flight of similar length
     - a miss or a long symbolic phase stops dispatch or holds later rows' offsets

The sustained workload (test case ``workload``) is built to these conditions. It has 256 B rows of 16
entries, one in each set (512 blocks), in 32 groups of eight rows that share one 16-column set. Each of
its 470 A rows takes the eight B rows of one group, which gives C rows of 16 entries, 8 products a C entry
and 60,160 products. Lane i of group j takes rank ``LANES`` j + i, so the lanes never share a bank, and the next A
entry returns to the same slots 16 / ``LANES`` cycles later (4 at four lanes, which the W2 register covers,
and 8 at two). Crossbar conflicts
between tiles depend on where the fetcher has placed the rows, so the throughput figure is taken over the
steady-state window.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - bits
     - use
   * - ``fakeregfile_128x64`` (two-port, write mask)
     - 8 a tile
     - 8 x 8,192
     - row buffers, two accumulators of 1,024 FP32 slots (banks 0 to 3 and 4 to 7). Each bank takes one
       read and one write a cycle.
   * - ``fakeram_256x64``
     - 2 a tile
     - 2 x 16,384
     - A-queue RAM (256 entries of 62 bits) and bitmap RAM (16 rows of 16 words)
   * - ``fakeram_256x128``
     - 8 at the top
     - 8 x 32,768
     - B-panel banks, 682 blocks of three words
   * - ``fakeram7_256x32``
     - 2 at the top
     - 2 x 8,192
     - extent table, the same 256 sets in both
   * - ``fakeram7_64x256``
     - 2 at the top
     - 2 x 16,384
     - write-combining buffers, values and column indices

Each macro sits behind a wrapper with a behavioural model of the project's own, because the kit ships no
model for these macros. The model of the two-port register file returns X for a read of a word during a
write of the same word. The SRAM Liberty views are typical only, so SRAM timing and power figures are
estimates and are derated by 10%.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period
     - 900 ps at SS (0.63 V, 100 C), hold also at FF
   * - clock uncertainty
     - 27 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late, cells and nets
   * - AXI input and output delay
     - 360 ps
   * - register port input and output delay
     - 10 ns of ``reg_clk``
   * - shift mode port delay
     - 40% of the 10 ns shift period, in and out
   * - input driver and output load
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - crossing bound
     - one core period
   * - tile ports
     - registered at the pin, 450 ps (50% of the period) outside the tile for each input and output
   * - issue check
     - one cycle, with the setup slack at SS that the stepping-B trial shows it needs, at least 60 ps
   * - SLVT
     - at most 32% of the cells of each level

Registers and clock buffers are LVT, and SLVT serves only the paths that need it. The stage budgets
follow from the period. The flop and clock-gate figures are read from the kit's LVT SS Liberty
(``SDFHx1`` and ``ICGx1`` at 10 to 20 ps input slew and about 3 fF load). The clock figures are estimates
until the first clock tree.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - register to register
     - into a clock-gate enable
   * - period
     - 900
     - 900
   * - setup uncertainty
     - -27
     - -27
   * - launch clock to output
     - -85
     - -85
   * - setup at the capture pin (scan flop D, or ICG enable)
     - -30
     - -50
   * - earlier clock at the ICG than at the leaves it gates
     - 0
     - -80
   * - OCV, 5% of the data path
     - -37
     - -32
   * - OCV, 5% of each uncommon clock path (about 100 ps)
     - -10
     - -10
   * - left for logic and wire
     - 711
     - 616
   * - planned
     - 650
     - 550

The planned figures keep about 60 ps for wire growth after routing and for hold repair. 650 ps is about
20 to 25 simple gate levels in ASAP7 LVT at SS.

Power grid and IR drop
----------------------

The static IR-drop limit is 3% a rail. A cell in a tile sees the drop of the top's grid at the tile's pins
plus the drop of the tile's own grid, so the limit is shared between the levels, 1.0% for the tile and
2.0% for the top. The top takes the larger share because its grid carries the current of all four tiles as
well as its own over longer straps. The macro figures for the analysis are these.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro power
   * - tile
     - 8 x 2 mW (128x64) + 2 x 2.5 mW (256x64)
     - 21 mW
   * - top
     - 8 x 4 mW (256x128) + 2 x 4 mW (64x256) + 2 x 1.5 mW (256x32)
     - 43 mW
   * - engine
     - 4 tiles + top
     - 127 mW

Standard-cell power comes from the activity of the sustained workload. The tile has its supply pins on
its M6 straps. The top routes signals to M7, and its grid continues on M8 and M9.

Spare cells and stepping B
--------------------------

Spare groups hold two scan flops on clock leaves and on the scan chains, and a mix of NAND, NOR, AOI,
OAI, AO222, inverters and multiplexers with inputs tied. They are placed on a square grid of 56 um. The
point farthest from every grid point is the centre of a grid square, 56 / sqrt(2) = 39.6 um from its
corners, so one group is within 40 um of any point (56 um along the routes in the worst case).

.. list-table::
   :header-rows: 1

   * - level
     - share of cell area
     - planned cell area
     - spare area
     - groups
   * - tile
     - 3%
     - 72,000 x 0.12 = 8,640 um2
     - 259 um2
     - 3 x 3 on the grid (136 x 146 um) and one SLVT group
   * - top
     - 2%
     - 32,000 x 0.12 = 3,840 um2
     - 77 um2
     - 11 x 3 over the spine (584 x 120 um)

The extra group of each tile holds SLVT gates of strong drive and two flops on the issue check's clock
leaf. It is placed inside the issue-check region, within a few microns of the bank arbiter and the stall
drivers, because stepping B's rotating priority must fit in that one-cycle path. Each tile has four
spare pins, ``spare_in[1:0]`` and ``spare_out[1:0]``, with a spare flop beside each. In stepping A
``spare_out`` is tied low inside the tile and the top ties ``spare_in`` low.

Stepping B changes metal and vias above M1 only, with no cell added or moved and the clock tree
unchanged. It adds a lane-priority pointer in each tile that rotates after each bank conflict, and a
sticky per-tile flag, set when a product's column has no bitmap bit. The flag leaves the tile on
``spare_out[0]``, is read in ``TILE_FLAGS`` and is cleared there by a write that reaches the tile on
``spare_in[0]``. The flag and its clear cross the spine through spare flops used as pipeline registers,
which is harmless because the flag is sticky and is read through the register handshake. The
stepping-B script is tried on stepping A's routed database before stepping A is frozen.

Floorplan
---------

The outlines below are computed from the planned cell counts at 0.12 um2 a cell and the macro sizes of
the kit's LEF views. They are computed again from the measured counts of the first synthesis with the
same formulas.

.. list-table::
   :header-rows: 1

   * - input
     - planned
     - measured at the first synthesis
   * - tile standard cells
     - 72,000
     - not yet measured
   * - tile cell area
     - 8,640 um2
     - not yet measured
   * - top standard cells
     - 32,000
     - not yet measured
   * - top cell area
     - 3,840 um2
     - not yet measured
   * - ``LANES``
     - 4
     - 2

Tile
~~~~

The tile's macros take 8 x 8.36 x 33.6 = 2,247 um2 (row buffers) and 2 x 16.72 x 42.0 = 1,404 um2 (A-queue
and bitmap RAMs). With 8,640 um2 of cells the total is 12,291 um2, which at 62% utilization needs a core
of 19,825 um2. The outline is 136 x 146 um (19,856 um2).

Every port is on the north edge, on M5 and M3, because the crossbar, the 256-bit buses and all tile ports
meet on that side. The port registers form a band along the north edge. Below it the A-queue RAM and the
bitmap RAM sit either side of the symbolic unit. The lanes, rank and issue check take the centre. The
row-buffer banks line the west and east edges, four a side, with their pins (M4, on one vertical edge)
facing the lanes, so the macros stay in orientation R0 or MY. A column of four banks is 4 x 33.6 = 134.4 um
tall, which leaves 11.6 um of the 146 um height for the halos and the north band. The height of a redone
outline must keep at least that. The drain sits in the south centre between the two bank columns and
sends its output north through one pipeline register. The tile routes M1 to M6.

Top
~~~

The four tiles sit in a row along the south edge with channels of 12 um, which takes 4 x 136 + 3 x 12 =
580 um, and 584 um with the edge margins. The spine above them is 120 um high, so the top is 584 x 266 um
(2.2:1). Both AXI ports take the north edge in the pin order of the fabric's router stop, the read port in
the west half and the write port in the east half. The register port, the test pins, the clocks and the
resets take the west edge.

In the spine the AXI, fetcher and dispatcher logic lies along the north edge. Below it the eight B banks
(16.72 x 84 um) stand two above each tile, mirrored so that each pair faces a crossbar slice over that
tile. The extent-table RAMs (8.36 x 42 um) sit beside the dispatcher in the west, the write-combining
buffers (33.25 x 46.8 um) beside the write port in the east, and the register block by the west edge. A
routing channel under the banks carries the bank buses across to the tile slices. The top's macros take
15,050 um2 and its cells 3,840 um2 of the spine's 70,080 um2. The top routes signals to M7. Its clock
tree is balanced to the tiles' insertion delay, which it reads from the tile's timing view.

Test plan
---------

The testbench runs every case of tests/cases (the list and its conventions are kept with the
generator). Each case is checked against the reference model's memory image, STATUS, C_NNZ and
PRODUCTS.

.. list-table::
   :header-rows: 1

   * - case
     - shows
   * - ``workload``
     - the sustained rate and the activity for power
   * - ``rand0`` to ``rand3``
     - every arithmetic rule, empty rows, empty B rows, a B row selected twice, pointers that start
       above zero
   * - ``even_rows``
     - two lookups a cycle on B rows of one parity
   * - ``shared_beats``
     - write beats shared between rows of different tiles
   * - ``big_panel``
     - many batches, set conflicts, rows of tag 0 after a clear, B row pointers across a 4 KB page
   * - ``self_conflict``
     - rows whose B rows share a set or need more than 682 blocks, sent in pass 1 and pass 2
   * - ``alias``
     - B rows of one set and tag that differ in the upper bits
   * - ``long_row``
     - a row of 300 entries, rows of 256 and 257 entries at the queue limit, and rows of 56 and 57
       entries at the dispatcher's lookahead
   * - ``slot_distance``
     - updates of one slot at distances of 1 to 6 groups, and back-to-back updates
   * - ``lane_conflict``
     - lanes on one bank, and a read of a word at distance 4 from a write of its other half
   * - ``dense_row``
     - a C row of 1,024 entries among short rows, more than 64 rows behind it
   * - ``err_long_brow``, ``err_brow_range``
     - causes 3 and 4 in mid-job, followed in the same run by ``rand0`` without a core reset

Beyond the cases the testbench applies each reset alone in mid-traffic, a core reset in mid-row and in
mid-burst with the fabric model reset with it, a core reset of a few cycles while ``reg_ack`` is high
(during ``rand0``), an access in the first cycle after each reset, and AXI error responses (causes 1 and
2).

Hazards and the rules that settle them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - hazard
     - rule
     - case
   * - a batch closed in the middle of a row hangs the engine
     - pass 0 rows only when resident, closes only before them, pass 1 and pass 2 otherwise, the write
       merge admits a row with a known offset
     - ``self_conflict``, ``big_panel``
   * - the extent tag is too short for B rows 5 and 524,293
     - index bits 31:19 in one register a batch, a mismatch is a conflict
     - ``alias``
   * - an update four cycles after another reads the word while it is written
     - the W2 forwarding register, and a RAM model that returns X for such a read
     - ``slot_distance``
   * - a stalled tile holds a shared B bank that an earlier row needs
     - a word is requested only when its response's place is reserved
     - ``slot_distance``, ``lane_conflict``
   * - a job stopped by an error leaves a partial row in a tile
     - all responses are taken, then the tiles and the top units are reset before ``busy`` falls
     - ``err_long_brow``, ``err_brow_range``
   * - a short core reset repeats a finished register access
     - request synchronizer and acknowledge outside ``rst_n``, the acknowledge clears only on a low
       request
     - ``rand0`` with the core reset test
