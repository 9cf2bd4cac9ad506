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
     - first synthesis
     - synthesized at ``LANES`` = 2
     - macros
   * - top
     - ``spg_engine``
     - 1
     - 32,000
     - 108,738
     - 72,615
     - 12
   * - tile
     - ``spg_tile``
     - ``u_tile0`` to ``u_tile3``
     - 72,000 each
     - 64,392 (``LANES`` = 4)
     - 60,509 each
     - 10 each

The plan was 4 x 72,000 + 32,000 = 320,000 cells and 12 + 4 x 10 = 52 macros. The sizing parameter is
``LANES``, the multiply lanes of a tile, a localparam of ``spg_pkg`` (planned 4, accepted 2 to 4). The tile
is instantiated with no parameter override. After the first synthesis ``LANES`` was set within its range
to come nearest 320,000 placed cells. It is 2, so each tile has two lanes and the engine retires 8 products
a cycle. The engine places 372,871 cells at 2 lanes and 427,783 at 4, and 3 lanes are refused at
elaboration because groups of three entries would cross the column and value words (the run record
Sizing: LANES).

The requirements expect two lanes to save over a third of the engine's cells, so the planned size at
``LANES`` = 2 is under 2/3 x 320,000 = 213,000 cells. As built, two lanes saved 13% (427,783 to 372,871
placed), because the lanes are a small part of the tile next to its queues, bitmaps and row buffers.

The top is more than twice its estimate. It holds 21,411 registers and clock gates, most of them in the
queues and stages that the registered handshakes and the latency table require (drain queues of five
beats a tile, crossbar queues of eight requests a port, the bank output and return registers) and in the
dispatcher's rings. The write merge and the dispatcher take half of its cells. Its wide storage is loaded
through clock gates, which keeps load multiplexers out.

Data flow
---------

A job runs in these steps, most of them overlapped.

#. ``csr`` copies the job registers at the start and pulses ``cfg_clear`` to every tile.
#. ``axi_rd`` reads A's row pointers, column indices and values (AXI IDs 0, 1 and 2) in row order.
#. ``dispatcher`` looks up one A entry a cycle in the B row extent table, up to 56 entries ahead of the
   sender. On a miss ``fetcher`` reads the B row's pointers, column indices and values (IDs 3, 4 and 5) and
   appends the row to the B-panel banks.
#. When every B row of an A row is resident, ``dispatcher`` sends the row in pass 0, entry after entry, to the
   least-loaded tile on ``arow``. An entry leaves only once the fetcher has written its B row's blocks.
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
     - AXI4 read master for A's arrays, B's row pointers and B rows, taking a read beat every other cycle
       at most
   * - ``fetcher``
     - fills the B-panel banks and the extent table from read data on a miss of the dispatcher's lookup
   * - ``dispatcher``
     - checks one A entry's B row extent a cycle, closes batches, chooses the pass of each row and
       sends one A entry a cycle to the least-loaded tile
   * - ``allocator``
     - prefix-sums row counts into CSR offsets in row order, one row every other cycle at most, with a
       reorder window of 64 rows, and emits C's row pointers
   * - ``xbar``
     - registered crossbar between the eight B banks and the eight request ports of the four tiles (two
       bank words a tile a cycle), with a queue of eight requests a port and round-robin arbitration at
       each bank
   * - ``write_merge``
     - takes drain beats through a queue of five beats a tile, assembles value and column beats at each
       row's offset, holds a short row whose offset is not known in the two write-combining buffers by
       its tag, and forms AXI4 write bursts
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
     - takes each A entry from the arrival register into its own queue of 16 entries, requests its B
       column words, ORs the columns into the working bitmap, counts it and reports the count on
       ``alloc``
   * - ``b_request``
     - requests B value and column words for the numeric phase, with a prefetch window for the
       7-cycle latency
   * - ``rank``
     - holds the next row's and the active row's bitmaps with the active row's 16 prefix counts, and
       gives each product its slot
   * - ``lane`` (``LANES`` copies)
     - FP32 multiply of the A value and the B value, then a read-modify-write of the slot in the
       filling accumulator through the lane's own adder, with forwarding
   * - ``issue_check``
     - in one cycle compares the group's slots with every in-flight update, arbitrates the adders and
       produces the stall
   * - ``drain``
     - walks its own copy of the draining row's bitmap, reads the draining accumulator, sends
       (column, value) pairs to the write merge four to a beat and writes zero behind itself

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

Both RAMs hold the same table and are written together by the fetcher. The checker reads one of them,
one lookup a cycle in row order, and the sender reads the other to look each entry up again as it sends
it, so the two reads never collide. A lookup takes two cycles, and a lookup that does not hit squashes the
lookups behind it. After a miss the entry is looked up again once the fetcher has placed the row, so a
later entry of the same B row hits and the row is fetched once. A later entry of the same set with a
different B row finds the set taken and is a conflict.

Batches
~~~~~~~

A lookup hits when the set is valid, the tag matches and the upper bits match the batch register (or
the register is not yet set). A miss in a free set with matching upper bits makes the fetcher read the
row's two pointers. If the row fits in the free blocks, its extent is written to both RAMs and its valid
bit set at once, and its columns and values are read together and appended at the next free block, one
bank word a cycle. Otherwise the lookup is a conflict.

A conflict closes the batch. The dispatcher waits until the sender has sent every entry that the checker
has resolved, nothing has been sent in the last eight cycles, ``load_count`` of every tile is zero and
the fetcher is idle. It then clears the valid bits, the upper-bits register and the free-block pointer in
one cycle and starts a new batch. The table is also cleared at every start. ``load_count`` counts A
entries taken by the tile whose B words have not all arrived, so at that point no tile reads a bank again
until a new batch has been filled.

The batch rules keep every tile able to finish what it holds.

- A pass 0 row is sent only when all its B rows are resident. The dispatcher looks up and fetches every
  entry of the row before it sends the first one. A conflict in a batch that already held B rows when
  the row's check began closes the batch before the row, and the row is checked again from its first
  entry in the new batch.
- The dispatcher holds the A column indices of up to 56 entries for these lookups (a ring of 64 entries,
  less up to 7 for the alignment of the row's start). A longer row is sent in pass 1 and pass 2, which
  also covers every row longer than a tile's queue of 256 entries.
- A batch is closed only before a pass 0 row, never between two of its entries.
- A row that cannot be resident in one batch is sent in pass 1 and then in pass 2. This is a row that
  meets a conflict in a batch that was empty when its check began, because its B rows conflict among
  themselves (B rows 5 and 261 share set 5), differ in upper bits, or need more than 682 blocks
  together. In these two passes the dispatcher may close a batch between two entries, because an entry
  in pass 1 or pass 2 needs only its own B row resident, and checking resumes at the entry that met the
  conflict.
- The write merge always admits a row whose offset is known (see Write merge and allocator).

Without these rules the engine can hang. If tile 0 has taken the entry of B row 5 of a row and the
batch closed before the entry of B row 261, tile 0 waits for a bitmap that needs the later entry, while
tile 1 holds later complete rows whose offsets need tile 0's count and the close waits for tile 1.

Dispatcher
----------

Tile choice and tags
~~~~~~~~~~~~~~~~~~~~

The dispatcher takes rows in row order and sends one A entry a cycle at most. Each row goes to the tile
with the fewest queued A entries, the lowest tile index on a tie. The count is the tile's ``load_count``
plus the entries sent to it in the last eight cycles, which ``load_count`` does not show yet because of the
round trip through the port registers. ``load_count`` is registered at the tile and twice at the top, and
the sums and the choice are each registered, so the choice rests on figures two cycles old. The tile is
chosen at the first entry of a pass 0 or pass 1 row, and the row then waits for that tile's ready. The
entries of one row go to one tile. A row in pass 1 and pass 2 goes to the tile chosen for pass 1 in both
passes, and no later row is sent until its pass 2 has been sent.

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
     - takes each entry for the symbolic phase only and does not queue it (the entries carry value 0)
   * - 2
     - after every entry of the row has been sent in pass 1, reading the row's A columns again from its
       first entry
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
arrival register. At four lanes and B rows of 8 entries an entry is consumed every two cycles, so the
single port is busy every cycle. At two lanes it is busy every other cycle.

``arow_ready`` is high while the symbolic unit's queue holds at most 8 of its 16 entries and the A queue at
most 248 of its 256. The margins cover a sender that acts on a ready up to four cycles old.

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
a group share the A value. A group issues to the row buffers in one or more cycles, because a lane that
loses its adder or must wait issues later. The next group enters the issue check only when the whole
current group has issued. The lanes of one group always have different slots, because the columns of a B
row are distinct.

Each lane has its own FP32 adder, and a product goes to the adder of its slot's bank. At four lanes adder p
serves bank p of the filling accumulator. At two lanes adder p serves banks p and p + 2, so the updates of
one slot still meet in one adder and the distance rules below hold at either lane count.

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

The register file samples the read address at the end of I and the write at the end of W, five cycles
later. Let d be the distance in cycles between the issue of an update U and a later update V of the same
slot.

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
     - V's read is sampled one edge before U's write and returns the old word
   * - 5
     - the W3 register (U's sum held a second cycle)
     - V's read is sampled at the edge of U's write, which the RAM does not define
   * - 6 or more
     - RAM data
     - U's write is complete

A slot therefore takes a new update every third cycle at most. The same word also holds slot s + 512 (or
s - 512) in its other half. When V's word is the word that the update at distance 5 writes, but V's slot
is the other half, V stalls one cycle, because its read would be sampled at the edge of that word's write
and no forwarding path holds V's half. At distance 4 the read returns the old word, which is correct for
V's half because the write mask leaves it alone. This can only happen in a C row of more than 512
entries.

The rule behind the table holds if an implementation detail moves a stage. A slot never takes a RAM read
that overlaps a write of the same word, and forwarding covers every distance that does not stall.

Issue check
~~~~~~~~~~~

In one cycle the issue check compares the group's remaining slots with every in-flight update at a
stall distance, arbitrates the adders, and produces one stall. The stall distances are 1 and 2 for the
same slot and 5 for the other half of the same word. In stepping A the lower lane wins an adder. The stall
is formed from the lanes' requests and the lane-pair comparisons, not from the grants, and the requests
and comparisons are kept as nets for stepping B. The stall holds the lane operand registers and
everything before them, and drives ``xbar_rsp_ready`` low through a register. Its inputs come from
registers and its outputs go to registers.

Responses from the crossbar never stall. ``b_request`` and ``symbolic`` request a word only when a place
for its response is reserved, and keep at least seven words a port in flight to cover the 7-cycle latency
at full rate. A lane stall only stops new requests. A stalled tile therefore never holds a bank that
another tile needs.

Drain
~~~~~

The drain copies the row's bitmap one cycle after the row's last group issues, and starts reading once
the row's last write has landed. It walks the bitmap in column order, reading slots 0, 1, 2 and so on of
the draining accumulator and writing zero behind itself with the write mask of the half. It holds entries
until four are in hand or the row ends, so every beat but a row's last carries four (column, value)
pairs. The draining accumulator is zero again when the drain ends.

Zeroing after reset
~~~~~~~~~~~~~~~~~~~

After the tile's ``rst_n`` rises, every word of the eight row-buffer banks is written to zero in 128
cycles, all write ports at once, and ``arow_ready`` stays low until then. No power-up value or partial
sum of an abandoned job can reach a sum.

Order of additions
------------------

The products of one C entry are added in program order, which is A entries in row order and, for one A
entry, B entries in row order. The distance rules keep the order within a slot, and a group never
overtakes the one before it. Adder arbitration only orders lanes of one group, which have different slots.
Stepping B's rotating priority therefore gives the same bits as stepping A, and C is bit-exact against the
reference model.

Write merge and allocator
-------------------------

The allocator takes a count from every tile in every cycle and the zero counts of empty rows from the
dispatcher. It holds counts by tag in a reorder window of 64 rows, adds them in row order at most every
other cycle, and gives each row its offset. The window keeps the offset's low 17 bits, and the write
merge takes the upper bits from the running total, because the rows in the window are less than
64 x 1,024 entries apart. Row pointers are packed eight to a beat. C_ROWPTR[i] is the offset of row i,
and C_ROWPTR[A_ROWS] is C_NNZ.

The write merge takes each tile's drain beats into a queue of five beats. ``drain_ready`` is registered
and high only while the queue is empty, because a tile may send for four cycles after it falls. The merge
works on one row at a time, one beat a cycle, and a row costs three cycles of setup. It takes first a
held row whose offset has arrived, then, round robin over the tiles, a row whose offset is known, which
it always admits, so a row never waits on a later row. A row whose offset is not known and whose count is
at most 8 is held: its entries and count are written into the values and column-index buffers
(``fakeram7_64x256``) at the address of its tag and replayed when the offset arrives. A longer row with
an unknown offset waits in its tile. A beat shared by two rows is written by each row with byte strobes,
so every byte of C is written once. Bursts are formed from a value queue of two beats and a column queue
of one, as runs of consecutive beats within 4 KB, and row pointers go out as single-beat bursts.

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

The first error of a job sets ``cause``, the lowest cause on a tie in one cycle, and later errors of the
job are ignored. From two cycles after the error response (for a read, after its beat leaves the read
queue) the engine makes no new request. Up to two addresses a port that it made before then can still be
issued as the fabric takes them, so with ``arready`` or ``awready`` held low one can first appear hundreds
of cycles after the error. Every write burst whose address or first data beat has been issued is
completed, and every outstanding read beat and write response is taken. ``csr`` then raises ``flush`` for
eight cycles, which holds the tiles, both AXI masters, the dispatcher, fetcher, crossbar, allocator and
write merge in reset through the reset pipeline. ``busy`` falls when eight more cycles have passed and
every tile's ``arow_ready`` is high again, that is, when the tiles have finished zeroing, so that no
partial row of the stopped job is left for the next one. ``STATUS.error`` and ``cause`` are set in that
cycle, and ``C_NNZ`` keeps its value.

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
a two-flop synchronizer in its own domain. These four flops are the only ones with an asynchronous
reset. Every other register has a synchronous reset, because the ASAP7 scan flops have no asynchronous
reset. In test mode the synchronizer outputs are taken from ``rst_n`` and ``reg_rst_n`` directly, so
that scan controls them.

The core synchronizer drives the reset pipeline. Its output passes one register and then one register
for each consumer: ``csr``, the two AXI masters, the dispatcher, fetcher, crossbar, allocator, write merge
and each tile. Every copy but the one of ``csr`` is also held low while ``flush`` is high. The units and
tiles therefore leave reset two cycles after the synchronizer output rises, and each tile's ``rst_n`` is
a register output, so the tile has one clock and no asynchronous input. ``axi_rd_arvalid``,
``axi_rd_rready``, ``axi_wr_awvalid``, ``axi_wr_wvalid`` and ``axi_wr_bready`` are gated with the
synchronizer output, and ``reg_ack`` with the ``reg_clk`` synchronizer output, so they fall as soon as
their reset is asserted, without a clock edge.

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
       until eight cycles have passed and every tile's ``arow_ready`` is high, and a start written in
       that time runs when it ends.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low. A request that the core side has taken is completed by the core (a write is
       performed once), but its acknowledge is not passed to the port. A request that the core side has
       not taken is dropped. The core keeps running and a job in flight continues.

The testbench applies each reset alone in mid-traffic and makes an access in the first cycle after each
reset ends.

Modes
~~~~~

There are two timing modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1, both clocks at 10 ns). Every clock gate is an ICG cell behind the ``spg_clock_gate``
wrapper, with its test enable on ``scan_en``. Clock gates load the wide storage: at the top the job's
copy of the registers, the drain and merge queue slots, the dispatcher's queues and rings, the allocator's
window slots, the crossbar's write data, bank output and return registers, the ``arow`` port registers and
the AXI output slices, and in the tile registers of ``rank`` and ``drain``. The crossbar's request queues are not gated, because their
write follows arbitration in the same cycle.

Register crossing
~~~~~~~~~~~~~~~~~

The register port crosses into the core by a four-phase request and acknowledge handshake. The request
and the acknowledge each pass a two-flop synchronizer. Address, write data and read data are held stable
by the protocol while they are sampled. Every crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (0.9 ns).

Scan
----

The engine has 20 scan chains. Chains 4t to 4t + 3 pass through tile t, and chains 16 to 19 are the top's
own. Every chain stays in one clock domain. The top's ``reg_clk`` flops form chain 19, and chains 16 to 18
hold the top's ``clk`` flops. The four reset synchronizer flops are on no chain. No chain ends on the
first stage of a synchronizer, so ``scan_out`` is never driven from a flop that samples an asynchronous
signal. The ``clk`` chains of a level are balanced to within one flop when they are stitched by location
after the first global placement. The integration notes (Test) give the built chains. In the tile the chain pins are on the north edge with the other
ports, and in the top on the west edge.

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
needs it. The routed top has no such register. The prefetch window of seven words a port is sized from
this table. A request that is not granted on arrival waits in its port's queue of eight, and only a
port's oldest request competes, so responses of one port stay in order.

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
entries. The checker runs up to 56 entries ahead of the sender, which gives the fetcher room to fetch
misses before they are needed. Read data passes a one-beat queue behind a registered ``rready``, so the
read port takes a beat every other cycle at most. One A entry a cycle takes 8 bytes a cycle, a quarter of
a beat, and the rest serves B fetches, which take a beat in two cycles.

A slot takes a new update every third cycle. In a stream whose A entries each cover the C row, the same
slot returns after n / ``LANES`` groups for a C row of n entries, so n must be at least 12 at four lanes
(6 at two).

The write port carries one 32-byte beat a cycle, 8 values, 16 column indices or 8 row pointers. A C entry
costs 3/16 of a beat and a row 1/8 of a beat for its pointer, 5.3 C entries a cycle at best. A beat shared
by two rows is written once for each row. At one such extra beat a row, a row of 16 entries costs 3 + 1/8
+ 1 beats, which gives about 3.8 C entries a cycle. 16 products a cycle at four lanes then need 16 / 3.8 =
4.2 products for every C entry, so the condition is set at 5, which also covers the 8 products a cycle of
two lanes.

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
and 60,160 products. Lane i of group j takes rank ``LANES`` j + i, so the lanes never share an adder, and the
next A entry returns to the same slots 16 / ``LANES`` cycles later (4 at four lanes, which the W2 register
covers, and 8 at two). Crossbar conflicts between tiles depend on where the fetcher has placed the rows,
so the throughput figure is taken over the steady-state window. The window lies between two reads of
``PRODUCTS`` (with ``CYCLES_SNAP``), made when a fifth and when seven tenths of C's value bytes have been
written, with read data and write responses 16 cycles after their address and every ready high.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``workload``, products a lane per 1,000 cycles
     - ``even_rows``, products per 1,000 cycles
     - what holds the rate
   * - 2
     - 972 (Verilator), 974 (four-state simulator)
     - 7,215
     - within 3% of one product a lane a cycle
   * - 4
     - 601
     - 8,653
     - crossbar bank conflicts between tiles, which hold the tiles' ``arow_ready`` low

At four lanes the crossbar granted 67% of the requests at the port heads, 4.5 of the 8 bank words a cycle
that the tiles asked for, because the fetcher's placement does not avoid bank conflicts between tiles. A
crossbar that let a waiting port's next request take a bank that no head wanted reached 650 a lane, for
about 11,000 more cells, and was not kept.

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
     - extent table, the same 256 sets in both, one read by the checker and one by the sender
   * - ``fakeram7_64x256``
     - 2 at the top
     - 2 x 16,384
     - write-combining buffers, values and column indices of the short rows held until their offset is
       known, at the address of their tag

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
     - one cycle, at least 60 ps of setup slack at SS, and at four lanes 120 ps on the paths through the
       grants (see Spare cells and stepping B)
   * - SLVT
     - at most 32% of the cells of each level

Registers and clock buffers are LVT, and SLVT serves only the paths that need it. The stage budgets
follow from the period. The flop and clock-gate figures are read from the kit's LVT SS Liberty
(``SDFHx1`` and ``ICGx1`` at 10 to 20 ps input slew and about 3 fF load). The clock figures were
estimates before the first clock tree.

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

Timing as met
~~~~~~~~~~~~~

Both levels were routed at commit 953e602 with ``LANES`` = 2. Slack is from the router's extraction, at SS
in the ``func`` mode and hold at FF. Every figure that crosses an SRAM rests on its typical view derated by
10%, and the top is timed through the tile's views, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup WNS, placed (ps)
     - +54.2
     - +23.8
   * - setup WNS, routed (ps)
     - +24.5
     - +2.2
   * - hold WNS, routed (ps)
     - +6.4
     - +9.9
   * - SLVT share of routed cells
     - 0.5%
     - 2.3%
   * - clock insertion at SS, min to max (ps)
     - 213 to 233
     - 560 to 693
   * - clock skew at SS (ps)
     - 20
     - 134

The worst routed path of the tile lies inside the lane adder. The clock figures are from the clock trees
of commit 99a8821. In the top the longest stage was the tile's crossbar request into the crossbar's queue
state. Since these runs the request reaches only the round robin in its own cycle, and the queue moves a
cycle later. At two lanes the issue check held +109.8 ps at SS on the routed tile of commit 72d3d65, and
+76.4 ps with the stepping-B change applied (the run record Stepping B 2).

Flat timing of the top with its four tiles has been run only on the top's clock-tree database with
global-route parasitics (commit 99a8821). Its worst crossing paths missed setup by 177.6 ps (top to tile)
and 63.9 ps (tile to top) at SS and hold by 20.9 ps at FF. The top's tree reached tile 0's clock pin 47 to
55 ps before the other tiles, and the tiles' timing views then overstated their insertion by 8 to 16 ps, so
the tiles ran early against the top. The views are now written from the routed tile. The 450 ps at each
tile port holds only if the top's tree balances the four tile pins against each other as well as against
its own registers.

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

Standard-cell power comes from the activity of the sustained workload. The tile's grid has M1 and M2
rails under M5 and M6 straps at a pitch of 5.4 um, and its supply pins are its M6 straps, 27 a net, each
0.288 um wide and 163.4 um long, with the VSS shape 0.384 um below the VDD shape of each pair. The macros
bring their supply up on M4 and connect to the M5 straps. The top routes signals to M7, and its grid
continues on M5 to M9 with its supply pins on M9. Over the spine M7, M8 and M9 run at pitches of 10.8,
21.6 and 5.508 um.

Over the tiles the top uses neither M8 nor M9 for signals, and M7 only for a few wires along the tiles'
north edge, so the grid there is sized for the tiles' current alone. A tile draws 101 mW, 144 mA a net.
Sign-off's drop check draws that current at one terminal a net, joined to the centre of each of the 27 pin
shapes, so each centre takes 5.3 mA. An M6 pin shape has 1.32 ohm a micron, and with M7 straps 10.8 um
apart a centre lay 4.0 and 6.8 um from the nearest vias. That M6 alone dropped 22 mV, where 2.0% allows
14 mV. The grid over a tile therefore stands a VDD and a VSS strap on M7 either side of the pins' centre,
0.308 um from it, repeats that pair every 5.508 um (1/32 of the tile pitch of 176.256 um), lays an M8 row
0.08 um outside each pin of every pair, and puts an M9 pair over each M7 pair. The M9 pitch then lines up
with every tile, and V6, V7 and V8 stand one above the other at each crossing. The path from one centre to
the M9 sources is then this, at sign-off's resistances (M6 0.38 and M7 0.401 ohm a square from the
platform, M8 and M9 0.401 as sign-off sets them, since the platform gives them none, V6 and V7 8.2 and V8
6.3 ohm a cut).

.. list-table::
   :header-rows: 1

   * - part
     - size
     - resistance (ohm)
     - drop at 5.3 mA (mV)
   * - M6, pin centre to the pair's strap
     - 0.308 um of 0.288 um
     - 0.41
     - 2.2
   * - V6
     - 28 cuts (4 x 7)
     - 0.29
     - 1.6
   * - M7, to the M8 row
     - 0.08 um of 0.544 um
     - 0.06
     - 0.3
   * - V7
     - 42 cuts (6 x 7)
     - 0.20
     - 1.0
   * - V8
     - 16 cuts (4 x 4)
     - 0.39
     - 2.1
   * - stack
     -
     - 1.35
     - 7.2

The stack alone gives 7.2 mV, or 1.0%, at each centre. The solver reads 3.7 mV (run record Top grid over
the tiles 1), because it joins each pin's centre to the V6 node 0.308 um away and so leaves the M6 piece
out, and because the far pairs take a sixth of the current. With the M6 piece the figure would be about
5.7 mV, or 0.8%. That leaves more than half of the top's 2.0% to the drop of the top's own cells, which
is largest in the spine, far from the tiles. In the distributed case, where the tile's macros put 76 of its 101 mW along its east and west
edges, each pin shape meets an M7 strap every 5.508 um and the current of a cut stays far below that of
the centre case. The kit states no current limit for its metals or cuts.

On M7 each pair takes 1.16 um of every 5.508 um over a tile, about a fifth of its tracks, where the spine's
straps took a tenth.

Spare cells and stepping B
--------------------------

Spare groups hold two scan flops on clock leaves and on the scan chains, and a mix of NAND, NOR, AOI,
OAI, AO222, inverters and AO22 cells in place of multiplexers, which the library lacks, with inputs
tied. They are placed on a square grid of 56 um. The point farthest from every grid point is the
centre of a grid square, 56 / sqrt(2) = 39.6 um from its corners, so one group is within 40 um of any
point (56 um along the routes in the worst case).

Grid points inside a macro and its halo are skipped, and the pitch is refined until enough groups stand
outside the macros. Groups are then added wherever a point outside the macros is more than 36 um from
every group. The count is sized for the logic after routing, taken as 20% above the logic at the spare
stage.

.. list-table::
   :header-rows: 1

   * - level
     - share of cell area
     - planned cell area
     - planned spare area
     - planned groups
     - routed at 953e602
   * - tile
     - 3%
     - 72,000 x 0.12 = 8,640 um2
     - 259 um2
     - 3 x 3 on the grid (136 x 146 um) and one SLVT group
     - 121 groups, 3.25% of the routed cell area
   * - top
     - 2%
     - 32,000 x 0.12 = 3,840 um2
     - 77 um2
     - 11 x 3 over the spine (584 x 120 um)
     - 1.99% of the routed cell area, farthest point 29.1 um from a group

The top's share falls just short of 2%, because its grid is sized for 20% of growth after the spare stage
and its logic grew 41%. Its grid must be sized for 50%.

The extra group of each tile (``spare_issue_0``) holds SLVT gates of strong drive and two flops on the
issue check's clock leaf. It is placed inside the issue-check region, within a few microns of the
arbiter and the stall drivers, because stepping B's rotating priority must fit in that one-cycle path.
Today it holds 19 cells: 3 ``NAND2x2``, 3 ``NOR2x2``, 2 ``AOI22x1``, 2 ``OAI22x1``, 1 ``AO222x2``,
2 ``AO22x2``, 2 ``INVx4``, 2 ``BUFx4`` and 2 ``SDFHx1``. Each tile has four
spare pins, ``spare_in[1:0]`` and ``spare_out[1:0]``, with a spare flop beside each. In stepping A
``spare_out`` is tied low inside the tile and the top ties ``spare_in`` low.

Stepping B changes metal and vias above M1 only, with no cell added or moved and the clock tree
unchanged. It adds a lane-priority pointer in each tile that rotates after each bank conflict, and a
sticky per-tile flag, set when a product's column has no bitmap bit. The flag leaves the tile on
``spare_out[0]``, is read in ``TILE_FLAGS`` and is cleared there by a write that reaches the tile on
``spare_in[0]``. The flag and its clear cross the spine through spare flops used as pipeline registers,
which is harmless because the flag is sticky and is read through the register handshake. The
stepping-B script is tried on stepping A's routed database before stepping A is frozen.

Stepping C changes the top alone, in the same way, on stepping B's routed top, and keeps stepping B's
tile. It gates the AXI masters' ``port_enable`` with ``csr_rst_n`` and the reset pipeline's input with the
synchronizer output (``core_reset_n``), so that a core reset pulse between two clock edges resets every
unit at three edges, as one across an edge does (the design review, R27). Seven spares of the top carry it.

Stepping D is the top laid out anew from the RTL of steppings B and C with two more mends, and it keeps
stepping B's tile. The write merge marks a tag as placed only for a row that will drain (R34), and each AXI
master reports idle only in a cycle in which nothing enters it (R35). Its functional constraints bound the
reset ports' paths through the synchronizers' clears (R36). It is the stepping that is delivered.

The arbitration change was tried on the routed four-lane tile of commit f934b73 (the run record Stepping
B 1: rotating bank arbitration tried on the routed tile). Synthesis folds the requests and the
fixed-priority grants into the hazard and stall logic, so the change finds nothing to connect to unless
stepping A holds these:

- ``(* keep *)`` on the lanes' requests and on one comparison net a lane pair (``pipe_differs`` as built,
  high when two lanes name different adders), held with ``set_dont_touch`` from the first layout session,
- each grant driven through a kit buffer behind a wrapper, so that every reader takes it from that buffer,
- the stall formed from the requests and the pair conflicts, not from the grants,
- an issue-check group of at least 6 ``NAND2x2``, 26 ``NOR2x2``, 3 ``AOI22x1``, 2 ``OAI22x1``, 5 ``AO222x2``,
  3 ``AO22x2``, 9 ``INVx4``, 2 ``BUFx4`` and 2 ``SDFHx1`` (64 cells, 5.4 um2 more than today),
- at four lanes, at least 120 ps of setup slack at SS on the issue-check paths through the grants (the
  104 ps that they lost and about 15 ps for the routes of the changed nets), and the 60 ps of the budget
  on the others, which lost 44 ps.

With all of these the four-lane change routed clean, was proved equal to the patched RTL and left +32.0 ps.
The engine is built at two lanes, where the pointer is one flop and the change maps onto 12 gates. The RTL
keeps the requests and comparisons, forms the stall from them and drives each grant through a kept buffer,
and layout holds them with ``set_dont_touch`` from the floorplan on. The issue-check group holds the 19
cells listed above. On the routed two-lane tile of commit 72d3d65 the change took the pointer flop and 12
gates of the group, routed clean and left +76.4 ps on the issue check (the run record Stepping B 2). Its
equivalence check has not reached a verdict, so the change is not yet shown equal to the patched RTL.

Missing-column flag
~~~~~~~~~~~~~~~~~~~

In stepping B each tile holds a sticky flag that is set when rank finds a product whose column has no bit
in its row's bitmap. Such a product writes no slot, so the flag is the only trace of it. The flags are read
and cleared in one register of the register block.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - read
     - write
   * - 0x0F0
     - ``TILE_FLAGS``
     - 3:0, bit t for tile t
     - the flag of each tile (0 in stepping A), bits 31:4 read 0
     - 1 clears the flag of that tile, 0 leaves it

The interface gives the cycles between a product or a write and what a read returns, and the resets that
clear the flags. Each flag takes the path below, with the RTL's register names of the patches
``eco/spg_tile_b_flag.patch`` and ``eco/spg_engine_b_flag.patch``. Every register is a spare scan flop,
whose only output is inverted, so the registers alternate in polarity and the spine needs no gate between
them.

.. list-table::
   :header-rows: 1

   * - register
     - level and place
     - holds
   * - ``column_flag_n``
     - tile, the spare flop beside ``spare_out[0]``
     - the flag inverted. It falls when the output of rank's kept buffer ``u_rank.u_column_missing`` is high,
       else rises when ``flag_clear_q`` is high, else holds, and drives ``spare_out[0]`` from its output
   * - ``flag_spine[t]``, ``flag_spine_n[t]``
     - top, spine
     - the flag of tile t, then its inverse, which feeds the read of ``TILE_FLAGS`` beside the register block
   * - ``u_csr.flag_clear_n[t]``
     - top, register block
     - the clear of tile t inverted. It is low in the cycle after a write of ``TILE_FLAGS`` with bit t set,
       and while the register block is in reset
   * - ``clear_spine[t]``, ``clear_spine_n[t]``
     - top, spine
     - the clear, then its inverse, which drives ``spare_in[0]`` of tile t from its output
   * - ``flag_clear_q``
     - tile, the spare flop beside ``spare_in[0]``
     - ``spare_in[0]``

The flag has no reset in the tile. The register block asserts every clear while it is in reset, so a core
reset clears the flags, and the reset of the tiles that follows a job error leaves them as they are. Two
spine registers each way cut the longest run, about 500 um between tile 3 and the register block, into
three of about 170 um. At the design review's 1.0 to 1.4 ns for 500 um that is 0.35 to 0.5 ns a stage, an
estimate that no timing run has checked yet.

The change needs these spare cells:

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - gates
   * - tile
     - the spare flops beside ``spare_in[0]`` and ``spare_out[0]``
     - 1 ``AOI22``, for the flag's next value
   * - top
     - 20 ``SDFHx1``: 4 beside the register block and 16 in the spine, 2 each way a tile
     - 22: 9 for the address decode (4 ``NAND2`` and 5 ``NOR2``), 1 ``INV``, 2 ``NAND2`` and 2 ``NOR2``
       for the read and write strobes, 4 ``AOI22`` for the clears and 4 ``AO22`` that add the flags to the
       read data

Floorplan
---------

The first outlines were computed from the planned cell counts at 0.12 um2 a cell and the macro sizes of
the kit's LEF views. The tile's outline was then computed again from each placement with the same
formula, and the top's follows from the tile's.

.. list-table::
   :header-rows: 1

   * - input
     - planned
     - first synthesis
     - as built
   * - ``LANES``
     - 4
     - 4
     - 2
   * - tile cells, synthesized
     - 72,000
     - 64,392
     - 60,509
   * - tile cells, placed
     - 72,000
     - 70,790
     - 67,039
   * - tile cells, taps and macros, placed
     - 12,291 um2
     - 14,905 um2
     - 14,572 um2
   * - top cells, synthesized
     - 32,000
     - 108,738
     - 72,615

Tile
~~~~

The tile's macros take 8 x 8.36 x 33.6 = 2,247 um2 (row buffers) and 2 x 16.72 x 42.0 = 1,404 um2 (A-queue
and bitmap RAMs). With 8,640 um2 of cells the total is 12,291 um2, which at 62% utilization needs a core
of 19,825 um2. The planned outline was 136 x 146 um (19,856 um2).

At two lanes the placed cells, taps and macros take 14,572 um2, which at 62% needs a core of 23,504 um2.
The core is 143.84 um high, so it is 163.40 um wide (3,026 sites), and with margins of 1.08 um the outline
is 165.564 x 146 um. The routed tile places 67,039 cells at 62.0% (64.3% after fill). The first synthesis
at four lanes gave 169.6 x 146 um, and the finished four-lane RTL 185.2 x 146 um.

Every port is on the north edge, on M5 and M3, because the crossbar, the 256-bit buses and all tile ports
meet on that side. The port registers form a band along the north edge. Below it the A-queue RAM and the
bitmap RAM sit either side of the symbolic unit. The lanes, rank and issue check take the centre. The
row-buffer banks line the west and east edges, four a side, with their pins (M4, on one vertical edge)
facing the lanes, so the macros stay in orientation R0 or MY. On the row grid a bank takes 33.75 um, so a
column of four is 135 um tall, which leaves 11 um of the 146 um height for the halos and the north band.
The height of a redone outline must keep at least that. Each RAM is placed so that its pin column lies
halfway between two M5 tracks and every pin on an M4 track, because the router otherwise drops vias into
the pins within spacing of the RAM's own M4 straps.

Only the port registers (a band of 2.2 um along the north edge) and the issue check (a fence that also
holds its spare group) are held in place. Fences on the symbolic unit and the drain crowded the router
and were removed, so those units go where their connections take them. The tile keeps its own M4 and M6
wires out of a band of 0.6 um along the north edge, where the top's router reaches the pins. The tile
routes M1 to M6.

Top
~~~

The four tiles sit in a row along the south edge with channels of 12 um, which takes 4 x 136 + 3 x 12 =
580 um, and 584 um with the edge margins. The spine above them is 120 um high, so the top is 584 x 266 um
(2.2:1). Both AXI ports take the north edge in the pin order of the fabric's router stop, the read port in
the west half and the write port in the east half. The register port, the test pins, the clocks and the
resets take the west edge.

As built the tiles set the width. Four tiles of 165.564 um step by 176.256 um, a multiple of 0.432 um so
that their M3 and M5 ports stay on the top's tracks, which leaves channels of 10.69 um. The core is
4 x 165.564 + 3 x 10.8 = 694.66 um wide, and with margins of 2.16 um the die is 699.0 um wide. The spine
needs 116.04 um (a bank bus channel of 14.04 um, the bank row of 84 um and a north band of 18 um), but
2.2:1 needs a die 317.7 um high, so the spine grows to 167.4 um over the tile row of 146.07 um. The top is
699.0 x 317.8 um (2.199:1) and its placement fills 58.5% (59.8% after fill).

In the spine the AXI, fetcher and dispatcher logic lies along the north edge. Below it the eight B banks
(16.72 x 84 um) stand two above each tile, mirrored so that each pair faces a crossbar slice over that
tile. The extent-table RAMs (8.36 x 42 um) sit beside the dispatcher in the west, the write-combining
buffers (33.25 x 46.8 um) beside the write port in the east, and the register block by the west edge. A
routing channel under the banks carries the bank buses across to the tile slices. The top's macros take
15,050 um2 and its planned cells 3,840 um2 of the planned spine's 70,080 um2.

Each bank pair is centred over its tile with 30.24 um between the two banks for the crossbar slice, and
the end pairs move inwards where the edge RAMs need pin channels. The extent-table RAMs stand 10.8 um in
from the west edge in MY with their pins east, and the write-combining buffers against the east edge in
R0 with their pins west. Each pair is stacked down from 4.32 um below the north edge, the two RAMs
abutted so that no sliver is left between them. Every macro sits on the 0.048 um M4 pitch. The abutted
write-combining buffers leave the one router violation of the routed top, an M4 spacing fault at the
lowest pin of the upper RAM, and need a gap of two M4 pitches. AXI pins are on M5 and the west pins on
M4.

The top routes signals to M7. Its clock tree is balanced to the tiles' insertion delay, which it reads
from the tile's timing view, written from the routed tile (229 ps at SS). See Timing as met for what flat
timing found.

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
     - the rate on B rows of one parity, which split extent RAMs would halve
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
     - lanes on one bank, and reads of a word near a write of its other half
   * - ``dense_row``
     - a C row of 1,024 entries among short rows, more than 64 rows behind it
   * - ``err_long_brow``, ``err_brow_range``
     - causes 3 and 4 in mid-job, followed in the same run by ``rand0`` without a core reset
   * - ``missing_column``
     - a row of two B rows of one set, sent in two passes. Its ``damage.hex`` changes a column of the first
       B row once the fabric has read it, so the numeric pass meets a column that the bitmap lacks

Beyond the cases the testbench applies each reset alone in mid-traffic, a core reset in mid-row and in
mid-burst with the fabric model reset with it, a core reset of a few cycles while ``reg_ack`` is high
(during ``rand0``), an access in the first cycle after each reset, and AXI error responses (causes 1 and
2). In every run ``axi_wr_bready`` must fall for exactly the eight cycles of a job error's flush, which
holds the write master in reset, and a job must see one flush if it ends in error and none otherwise.
In every run each AXI valid and ready must stay low from the fall of ``rst_n`` to the fourth rising edge
of ``clk`` after it rises, at which the masters leave reset.

Sign-off runs the testbench once for each of these plusargs. The cases of a run follow one another in one
simulation without a reset between them. ``+test=short_reset`` resets the core with six pulses shorter than
a cycle: in a high phase and in a low phase in mid-row, in the cycle of a job's first read address, in the
first cycle after a core reset ends, and falling 1 to 5 ps before and after a rising edge. Each is followed
by an access in the first register cycle, the job registers and counters read at their reset values, and a
whole job. It is among sign-off's runs of steppings C and D alone, because steppings A and B fail it (the
design review, R27). Three runs test the mends of stepping D, which stepping C fails. Since sign-off takes
at most 12 runs, stepping D's sign-off runs ``+test=random_and_empty_rows`` (``+test=random``, then
``+test=empty_row_tag``) in place of ``+test=random``, and ``+test=errors_and_drain`` (``+test=errors``,
then ``+test=drain_read_push`` and ``+test=drain_write_push``) in place of ``+test=errors``. In every run the fabric model also fails a job whose flush begins with a read burst,
write burst, write beat or response outstanding, or which moves anything on AXI after it, and a job that
ends without error before its last write response (``CYCLES`` shorter than the span from its first
address to that response).

.. list-table::
   :header-rows: 1

   * - run
     - cases and stimulus
   * - ``+test=workload``
     - ``workload``, and the figure ``lane_products_per_kcycle``
   * - ``+test=random``
     - ``rand0`` to ``rand3``, ``shared_beats`` and ``dense_row`` at ordinary back-pressure
   * - ``+test=batches``
     - ``big_panel``, ``self_conflict``, ``alias`` and ``long_row`` at a fabric without latency
   * - ``+test=slots``
     - ``slot_distance`` and ``lane_conflict``, with every ``TILE_STATUS`` read in turn through
       ``lane_conflict``
   * - ``+test=even_rows``
     - ``even_rows`` and its rate
   * - ``+test=axi_extremes``
     - ``shared_beats``, ``rand0`` to ``rand3`` with data in the cycle after the address, every channel
       throttled, long latency, one read burst at a time and read data out of order
   * - ``+test=errors``
     - an injected read error (cause 1) and write error (cause 2), then ``err_long_brow`` and
       ``err_brow_range``, each followed by ``rand0``
   * - ``+test=core_reset``
     - core resets in mid-burst, in mid-row, during register reads and writes, during a start and while
       ``reg_ack`` is high, a core reset of less than two cycles across one clock edge while the lanes
       add, and accesses in the first cycle after them
   * - ``+test=reg_reset``
     - ``reg_rst_n`` in mid-write, in mid-read and in mid-job
   * - ``+test=registers``
     - reset values, every register written and read back, unmapped and read-only addresses, writes and a
       start while busy, write-1-to-clear and ``CYCLES_SNAP``
   * - ``+test=short_reset``
     - steppings C and D only: the six short core resets above, each followed by an access, the job
       registers' reset values and ``rand2``
   * - ``+test=empty_row_tag``
     - ``empty_row_tag`` and ``zero_count_tag`` (a row of count 0 at tag 0, row 63 on a
       B row of 1,024 entries, and row 64 on a B row of 8 that drains before its offset), then
       ``stale_tag_first`` and ``stale_tag_next`` in one run, at read latency 8
   * - ``+test=drain_read_push``
     - ``drain_rows`` with SLVERR on the first write response 4 to 40 cycles after its
       address, with ``arready`` low for 4 cycles after it and without, each followed by the case again
   * - ``+test=drain_write_push``
     - ``drain_brow_range0``, ``drain_brow_range1`` (cause 4 while C is written) and
       ``drain_rows`` back to back at read latencies 4 to 16, then ``rand0``

``make spg_engine_d-bench`` applies the patches of steppings B, C and D to a copy of the tree, runs every
run above on it and ``+test=short_reset`` at seeds 1 to 12, and passes only if the three runs of stepping D
fail on the RTL of stepping C. ``make spg_engine_c-bench`` does the same for stepping C, with
``+test=short_reset`` failing on the RTL of steppings A and B.

Two more runs test stepping B, and take ``+stepping=a`` or ``+stepping=b`` for the behaviour they expect.
``make spg_engine_b-bench`` applies the patches of ``eco/`` to a copy of the tree and runs every run above
and these two on it, and the two on stepping A's RTL. ``make spg_engine_b-bad-inputs`` runs each of them on
stepping A's RTL as stepping B, and on the patched RTL with each patch of ``tests/cases/checks/`` that
belongs to it, and passes only when each of those runs fails.

.. list-table::
   :header-rows: 1

   * - run
     - cases and stimulus
   * - ``+test=column_flag``
     - ``missing_column`` as written, which sets no flag, then damaged, which sets one tile's flag (0 in
       stepping A). The flag is read again after another job, after writes of 0 and of the other bits,
       after a job that ends in error and after a register port reset, then cleared by its bit, set again
       and cleared by a core reset
   * - ``+test=lane_priority``
     - a bench of the issue check alone (``tests/checks/lane_priority_bench.sv``) that gives both lanes
       one adder in 72 of 96 groups. Lane 0 must win every conflict in stepping A, and in stepping B the
       lanes must win in turn from lane 0 after reset, with the pointer still in groups without a conflict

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
   * - an update five cycles after another reads the word at the edge at which it is written
     - the W3 forwarding register (W2 at four cycles), a stall for the other half, and a RAM model that
       returns X for such a read
     - ``slot_distance``, ``lane_conflict``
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
