Okushiri-SPG interface
======================

The engine computes one panel of C = A x B a job. A is an FP32 matrix in CSR form, and B is the panel
that holds 1,024 of B's columns, also in CSR form with panel-local column indices (0 to 1,023). The host
writes the job registers through the register port and starts the job. The engine reads A and B over its
AXI4 read port and writes C (row pointers, column indices and values) over its AXI4 write port. This
document specifies what is seen at the engine's ports and registers and at the ports of the tile
partition.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.11 GHz (0.900 ns), for the AXI ports and all core logic
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously and released through a two-flop synchronizer on
       ``clk``. It is also ARESETn of both AXI interfaces.
   * - ``reg_clk``
     - in
     - register port clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - register port reset, active low, asserted asynchronously and released through a two-flop
       synchronizer on ``reg_clk``
   * - ``test_mode``
     - in
     - 1 in scan test, when the reset synchronizers are bypassed so that ``rst_n`` and ``reg_rst_n``
       drive the reset nets directly
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[19:0]``
     - in
     - scan chain inputs. Chains 4t to 4t+3 pass through tile t. Chains 16 to 19 are the top's own:
       16 to 18 hold its ``clk`` flops and 19 its ``reg_clk`` flops, so chain 19 shifts on ``reg_clk``
       and every other chain on ``clk``.
   * - ``scan_out[19:0]``
     - out
     - scan chain outputs, in the same order

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

In steppings C and D a pulse on ``rst_n`` that clears both flops of the core reset synchronizer has the
outcome of a pulse held across one rising edge of ``clk``, also when it falls and rises between two edges. A
runt that clears only one of them is not covered (the Okushiri-SPG design review, R30). Every AXI
valid and ready stays low from the fall of ``rst_n`` until the fourth rising edge after it rises, at which
the masters leave reset. In steppings A and B ``rst_n`` must be held low across at least one rising edge of
``clk``, and the outcome of a shorter pulse is not specified (the Okushiri-SPG design review, R27).

While ``rst_n`` is low, no AXI channel is valid (``axi_rd_arvalid``, ``axi_wr_awvalid`` and
``axi_wr_wvalid`` are low) and none is ready (``axi_rd_rready`` and ``axi_wr_bready`` are low). A job in
flight is abandoned and the job registers return to their reset values. The fabric's side of both AXI
interfaces must be reset with the same ``rst_n``, as the AXI protocol requires of the two ends of an
interface. A register request that arrives while the core is in reset is held by the register front end
and is executed once the core is out of reset. After ``rst_n`` rises, every tile writes zero to every
word of its row-buffer banks (128 cycles) and accepts no A entry until that is done. ``STATUS.busy`` reads
1 during that time, and a start written then is executed when it ends.

While ``reg_rst_n`` is low, ``reg_ack`` is low. A request that the core side has already taken is completed
by the core (a write is performed once), but its acknowledge is not passed to the register port. A request
that the core side has not yet taken is dropped. The core-side acknowledge and request synchronizer are not
reset by ``rst_n``, so a core reset never repeats an access that has already been acknowledged.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` is high and then taken low
   * - ``reg_we``
     - in
     - 1 for a write and 0 for a read, stable while ``reg_req`` is high
   * - ``reg_addr[11:0]``
     - in
     - byte address of a 32-bit register, stable while ``reg_req`` is high. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - acknowledge, which rises when the access is complete and falls after ``reg_req`` falls
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high after a read

The protocol is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with the address, the
direction and the write data, waits for ``reg_ack``, takes ``reg_req`` low, and waits for ``reg_ack`` to
fall before it raises ``reg_req`` again. Accesses are executed one at a time in the order in which they
are requested. ``reg_ack`` rises within 5 ``reg_clk`` cycles of ``reg_req`` while the core is out of reset,
or within 8 for a request raised in the first three ``reg_clk`` cycles after ``reg_rst_n`` rises (a
request made during a core reset waits for it), and falls at the first ``reg_clk`` edge after
``reg_req`` falls. The input and output delays of the register port are 10 ns of ``reg_clk``.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. An address not listed reads 0, and a write to it has no effect. Registers
marked RW can be written at any time. A job copies them when it starts, so a write while ``STATUS.busy``
is 1 affects only the next job. A 40-bit base address is written as two registers. LO holds bits 31:0, and
HI holds bits 39:32 in its bits 7:0. Bits 31:8 of a HI register read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x53504701
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``start``. Writing 1 starts a job when no job runs and is ignored while one runs. A start
       written during the row-buffer clear after a core reset is held and executed when the clear ends.
       Reads 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 is ``busy``. Bit 1 ``done`` is set when a job ends without error, and bit 2 ``error`` when a
       job ends with an error. Bits 6:4 hold the ``cause`` of the first error of the last job that
       ended in error, the lowest cause when two are found in one core cycle (1 an AXI read error
       response, 2 an AXI write error response, 3 a B row longer than 1,024 entries, 4 a B row index not
       below ``B_ROWS``). Writing 1 to bit 1 or 2 clears it, and clearing ``error`` clears ``cause``.
       A start leaves ``done``, ``error`` and ``cause`` as they are. ``C_NNZ`` keeps the count of the last
       job that ended without error. ``PRODUCTS`` and ``TILE_PRODUCTS[t]`` are not defined after a job that
       ends in error.
   * - 0x010, 0x014
     - ``A_ROWPTR_LO``, ``_HI``
     - RW
     - 0
     - base of A's row pointers, ``A_ROWS`` + 1 words of 32 bits
   * - 0x018, 0x01C
     - ``A_COL_LO``, ``_HI``
     - RW
     - 0
     - base of A's column indices (B row indices), 32 bits each
   * - 0x020, 0x024
     - ``A_VAL_LO``, ``_HI``
     - RW
     - 0
     - base of A's values, FP32
   * - 0x028, 0x02C
     - ``B_ROWPTR_LO``, ``_HI``
     - RW
     - 0
     - base of the panel's row pointers, ``B_ROWS`` + 1 words of 32 bits
   * - 0x030, 0x034
     - ``B_COL_LO``, ``_HI``
     - RW
     - 0
     - base of the panel's column indices, 16 bits each, 0 to 1,023, ascending within a row
   * - 0x038, 0x03C
     - ``B_VAL_LO``, ``_HI``
     - RW
     - 0
     - base of the panel's values, FP32
   * - 0x040, 0x044
     - ``C_ROWPTR_LO``, ``_HI``
     - RW
     - 0
     - base of C's row pointers, ``A_ROWS`` + 1 words of 32 bits, written by the engine
   * - 0x048, 0x04C
     - ``C_COL_LO``, ``_HI``
     - RW
     - 0
     - base of C's column indices, 16 bits each, written by the engine
   * - 0x050, 0x054
     - ``C_VAL_LO``, ``_HI``
     - RW
     - 0
     - base of C's values, FP32, written by the engine
   * - 0x060
     - ``A_ROWS``
     - RW
     - 0
     - rows of A (and of C), up to 2^24 - 1. Bits 23:0 are kept, and bits 31:24 read 0.
   * - 0x064
     - ``B_ROWS``
     - RW
     - 0
     - rows of B, all 32 bits kept
   * - 0x070
     - ``C_NNZ``
     - RO
     - 0
     - entries of C written by the last job. It changes only when a job ends without error.
   * - 0x080
     - ``PRODUCTS``
     - RO
     - 0
     - products retired by all tiles since the last start, modulo 2^32. A read also copies ``CYCLES``
       into ``CYCLES_SNAP`` in the same core cycle.
   * - 0x084
     - ``CYCLES``
     - RO
     - 0
     - core cycles since the last start, modulo 2^32, counting while ``busy``. It counts from a start
       only, not during the row-buffer clear after a core reset.
   * - 0x088
     - ``CYCLES_SNAP``
     - RO
     - 0
     - the value of ``CYCLES`` at the last read of ``PRODUCTS``
   * - 0x0F0
     - ``TILE_FLAGS``
     - RO, W1C
     - 0
     - Reads 0 in stepping A. In steppings B to D bit t (3:0) is set when tile t finds a product whose column has
       no bit in its row's bitmap, and writing 1 to it clears it. A product found in core cycle n shows in a
       read that the core performs in cycle n + 3 or later. A write performed in cycle m clears the flag of
       every product found up to cycle m + 3, one found later sets it again, and reads from cycle m + 7 on
       show the clear. A core reset clears every bit. A register port reset and a job that ends in error
       leave them as they are.
   * - 0x100 + 16t
     - ``TILE_PRODUCTS[t]``
     - RO
     - 0
     - products retired by tile t since the last start, modulo 2^32
   * - 0x104 + 16t
     - ``TILE_STATUS[t]``
     - RO
     - 0
     - bit 0 is set while tile t is busy (it holds a queued entry, a row in its accumulators or a request
       in flight)

Data in memory
--------------

Every array is little-endian and aligned to its element size. Row pointers are absolute element indices
into the column and value arrays. A's and B's own pointers may start at any value, and C's first pointer
is 0. The column indices of a B row are strictly ascending. A's column index selects a row of B. An A row
may select the same B row more than once, and each entry counts.

C's row i holds, in ascending column order, every column that appears in the B rows selected by A's row i,
so an entry can be an exact zero (cancellation). ``C_ROWPTR[i]`` is the number of C entries of the rows
before i, and ``C_ROWPTR[A_ROWS]`` is ``C_NNZ``. A job must give C fewer than 2^32 entries.

The arrays may overlap. Where a job writes a byte of C that it also reads as part of A or B, the order of
the read and the write is free.

Arithmetic
~~~~~~~~~~

Each product is the IEEE 754 binary32 product of the A value and the B value. It is added into its C entry,
which starts at +0.0, with an IEEE 754 binary32 addition. Both operations round to nearest even, with these
rules, which the reference model and the RTL share:

- A subnormal input is read as a zero of the same sign.
- The exact result is rounded to 24 significant bits as if the exponent range had no bound. A rounded
  magnitude below 2^-126 gives a zero of the same sign, and one of 2^128 or more gives an infinity of the
  same sign.
- An exact zero sum is +0.0 unless both operands are -0.0. A zero product has the sign of the operands'
  signs combined by exclusive or.
- Infinity times zero, the sum of infinities of opposite sign, and any operation with a NaN operand give
  the quiet NaN 0x7FC00000.

The products of one C entry are added in program order, which is A entries in row order and, for one A
entry, B entries in row order. C is therefore bit-exact against the reference model whatever the timing.

AXI4 read port
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_rd_arvalid``, ``axi_rd_arready``
     - out, in
     - read address handshake
   * - ``axi_rd_arid[3:0]``
     - out
     - stream (0 A row pointers, 1 A columns, 2 A values, 3 B row pointers, 4 B columns, 5 B values)
   * - ``axi_rd_araddr[39:0]``
     - out
     - byte address, always a multiple of 32
   * - ``axi_rd_arlen[7:0]``
     - out
     - beats minus one, 0 to 15
   * - ``axi_rd_arsize[2:0]``
     - out
     - always 5 (32 bytes a beat)
   * - ``axi_rd_arburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``axi_rd_rvalid``, ``axi_rd_rready``
     - in, out
     - read data handshake
   * - ``axi_rd_rid[3:0]``, ``axi_rd_rdata[255:0]``, ``axi_rd_rresp[1:0]``, ``axi_rd_rlast``
     - in
     - read data

A burst never crosses a 4 KB boundary. Responses of one ID return in order, and responses of different
IDs can interleave in any order, beat by beat. An RRESP of SLVERR or DECERR stops the job with ``cause``
1. The engine still takes every beat of every burst that it has issued before it ends the job.

AXI4 write port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_wr_awvalid``, ``axi_wr_awready``
     - out, in
     - write address handshake
   * - ``axi_wr_awid[3:0]``
     - out
     - stream (0 C values, 1 C column indices, 2 C row pointers)
   * - ``axi_wr_awaddr[39:0]``, ``axi_wr_awlen[7:0]``, ``axi_wr_awsize[2:0]``, ``axi_wr_awburst[1:0]``
     - out
     - as for reads (32-byte aligned, 1 to 16 beats, size 5, INCR)
   * - ``axi_wr_wvalid``, ``axi_wr_wready``
     - out, in
     - write data handshake
   * - ``axi_wr_wdata[255:0]``, ``axi_wr_wstrb[31:0]``, ``axi_wr_wlast``
     - out
     - write data. Bytes outside C's arrays are never strobed. In a job that ends in error, ``C_COL`` and
       ``C_VAL`` are written only below entry ``A_ROWS`` x 1,024, and ``C_ROWPTR`` only in its ``A_ROWS``
       + 1 words.
   * - ``axi_wr_bvalid``, ``axi_wr_bready``
     - in, out
     - write response handshake
   * - ``axi_wr_bid[3:0]``, ``axi_wr_bresp[1:0]``
     - in
     - write response

Write data follows the order of the write addresses. A BRESP of SLVERR or DECERR stops the job with
``cause`` 2. The job ends (``busy`` falls) only after every write response has been received. A byte of C is
written exactly once in a job that ends without error.

Tile partition ports
--------------------

Every tile port is registered at its pin inside the tile. The top leaves 50% of the period for each tile
input and output. The registers that drive and take these ports in the top are the top's, so every path
between the levels runs from a register to a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, also asserted by the top after a job error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``arow_valid``, ``arow_ready``
     - in, out
     - 1, 1
     - A entry handshake from the dispatcher
   * - ``arow_data``
     - in
     - 64
     - A entry (below)
   * - ``load_count``
     - out
     - 9
     - A entries taken by the tile whose B words are not all received yet
   * - ``xbar_req_valid``
     - out
     - 2
     - B word request on each of the two ports
   * - ``xbar_req_addr``
     - out
     - 22
     - word address of port 0 in bits 10:0 and of port 1 in bits 21:11
   * - ``xbar_req_ready``
     - in
     - 2
     - the crossbar takes requests on that port
   * - ``xbar_rsp_valid``
     - in
     - 2
     - a word returned on each port
   * - ``xbar_rsp_data``
     - in
     - 256
     - port 0's word in bits 127:0, port 1's in bits 255:128
   * - ``xbar_rsp_ready``
     - out
     - 1
     - low while the tile's lanes are stalled. The crossbar then grants no new request of the tile.
   * - ``alloc_valid``, ``alloc_tag``, ``alloc_count``
     - out
     - 1, 6, 11
     - a row's C entry count, once per row, to the allocator
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1, 1
     - drain beat handshake to the write merge
   * - ``drain_tag``, ``drain_count``, ``drain_last``
     - out
     - 6, 3, 1
     - the row, the entries in this beat (1 to 4), the row's last beat
   * - ``drain_col``, ``drain_value``
     - out
     - 40, 128
     - entry k's column in bits 10k+9:10k and value in bits 32k+31:32k, for k below ``drain_count``
   * - ``cfg_clear``
     - in
     - 1
     - clears ``stat_products``, pulsed by the top at each start
   * - ``stat_products``, ``stat_busy``
     - out
     - 32, 1
     - products retired since the last clear, and the tile's busy flag
   * - ``spare_in``, ``spare_out``
     - in, out
     - 2, 2
     - spare pins. In stepping A the top ties ``spare_in`` low and ``spare_out`` is low. In stepping B
       ``spare_out[0]`` carries the tile's missing-column flag and ``spare_in[0]`` high clears it, and the
       other two pins are as in stepping A.

A entry
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``value``
     - A value, FP32
   * - 41:32
     - ``start``
     - B row start, as a block index in the B-panel banks
   * - 52:42
     - ``length``
     - B row length in entries, 0 to 1,024
   * - 58:53
     - ``tag``
     - row tag
   * - 59
     - ``last``
     - the row's last entry in this pass
   * - 61:60
     - ``pass``
     - 0 both phases, 1 symbolic phase only, 2 numeric phase only
   * - 63:62
     - reserved
     - 0

A row is sent to one tile, entry after entry in row order, with one tag. In pass 0 each entry serves both
phases. A row that cannot be served in one batch of the B-panel cache, or that has more entries than the
dispatcher's lookahead of 56, is sent twice to the same tile with the same tag, first every entry in pass
1 and then every entry in pass 2. The tile reports the count when the symbolic phase of the row's last
entry is done, and drains the row when the numeric phase of its last entry is done. A row with no entry is
not sent to a tile. A row whose count is 0 is not drained.

B-panel banks and words
~~~~~~~~~~~~~~~~~~~~~~~

The eight banks hold 2,048 words of 128 bits. Word address w is word w / 8 of bank w mod 8. Entries are
kept in blocks of eight. Block k is words 3k and 3k + 1, each holding four FP32 values (entry 4j + i in
bits 32i+31:32i), and word 3k + 2, holding eight 16-bit column indices (entry i in bits 16i+15:16i). A B row
starts at a block boundary, so entry e of the row that starts at block k has its value in word
3(k + e / 8) + (e / 4) mod 2 and its column in word 3(k + e / 8) + 2. Blocks 0 to 681 are used.

Handshakes between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``arow``, ``xbar_req`` and ``drain`` are valid and ready handshakes in which ready is registered on both
sides of the boundary. A sender may send in any cycle in which the ready that it has registered is high, and
the receiver must take every transfer sent while the ready at its pin was high up to four cycles earlier. A
transfer is taken in each cycle in which valid is high, and ready is not part of that cycle's handshake.

Responses on ``xbar_rsp`` have no handshake. A tile requests a word only when it has room for it, so that
every response is taken in the cycle in which it arrives. Responses on one port return in the order of that
port's requests. A request that meets no other request for its bank is in the tile's ``xbar_rsp`` port
register five cycles after it was in the tile's ``xbar_req`` port register (cycles 0 and 5 of the latency
table in the Okushiri-SPG engine specification, B request latency), and in its lane's operand register one
cycle later. Only the oldest waiting request of each port competes for a bank. Requests of several ports
for one bank are granted round robin, one a cycle. A fetcher write to a bank takes the bank ahead of tile
requests in that cycle.

``alloc_valid`` has no ready, because the allocator takes a count from every tile in every cycle.

Ordering and meeting requests
-----------------------------

Where two requests can meet on one address or resource, the outcome is as follows. Where an order is
not listed, it is free.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two register accesses
     - They never overlap, because the handshake admits one at a time. A read of a register that a
       previous write changed returns the new value.
   * - a write of an RW register while ``STATUS.busy`` is 1
     - The register takes the value, and a read returns it. The running job keeps the copy that it took
       at its start.
   * - a read of a register that the core changes (``STATUS``, ``C_NNZ``, ``PRODUCTS``, ``CYCLES``,
       ``TILE_PRODUCTS[t]``, ``TILE_STATUS[t]``)
     - The value is taken in the one core cycle in which the read is executed and is held in the
       read-data register until ``reg_ack`` falls, so all 32 bits belong to one cycle.
   * - a write of 1 to ``STATUS.done`` or ``STATUS.error`` in the core cycle in which a job ends
     - Setting wins. The bit reads 1 afterwards, and ``cause`` holds the new cause.
   * - a write of ``CTRL.start`` while a job runs
     - The start is ignored, and the running job is not affected.
   * - a write of ``CTRL.start`` in the core cycle in which ``busy`` falls
     - ``busy`` is still 1 in that cycle, so the start is ignored.
   * - a read of ``PRODUCTS``
     - ``CYCLES_SNAP`` takes ``CYCLES`` in the same core cycle, so the two values belong together.
   * - ``rst_n`` during a register access that the core has not executed
     - The front end holds the request, and the core executes it once after ``rst_n`` rises.
   * - ``rst_n`` after the core has executed and acknowledged an access
     - The core-side acknowledge and request synchronizer are not reset, and the acknowledge clears only
       when the synchronized request is low. The access is not repeated, and a written register has its
       reset value after the reset.
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` stays low. An access that the core side has taken is completed once, and one that it
       has not taken is dropped.

Engine resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two or more tiles with the same ``load_count`` when the dispatcher sends a row
     - The row goes to the tile with the fewest queued A entries, counting its ``load_count`` and the
       entries sent to it in the last eight cycles, which ``load_count`` does not show yet. The choice is
       made from these sums as they were two cycles earlier. The lowest index wins a tie.
   * - two lookups of one B row, or of one set, in one cycle
     - They are handled in row order. A B row that misses is fetched once.
   * - several tiles request one B bank in a cycle
     - The bank grants them round robin, one a cycle. A fetcher write takes the bank ahead of them.
   * - two lanes of a tile on one C entry
     - They never update it in the same cycle, and updates of one C entry are added in program order.
   * - two lanes of a tile on one adder in the same cycle (at two lanes, adder p serves row-buffer banks
       p and p + 2, and at four lanes bank p)
     - The lower-numbered lane goes first in stepping A. The other lane issues in a later cycle, and the
       next group waits for it.
   * - an update of a slot one to six cycles after another update of the same slot
     - The later update stalls at distances 1 and 2, and takes the earlier sum by forwarding at
       distances 3 to 5. Every update is added.
   * - four tiles report a count in the same cycle
     - The allocator takes all four.
   * - two rows of different tiles in one write beat
     - The beat is written so that every byte is written once, merged or with strobes.
   * - an error while other bursts are outstanding
     - From two cycles after the error response (for a read, after its beat leaves the read queue) the
       engine makes no new request. Up to two addresses a port that it made before then can still be
       issued as the fabric takes them. Every write burst whose address or first data beat has been issued
       is completed, and the engine takes every outstanding read beat and write response before ``busy``
       falls.

C entries are written in an order that is free. Every byte of C is written exactly once in a job that
ends without error.
