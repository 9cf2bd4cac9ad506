Sizing: LANES
=============

``LANES``, the multiply lanes of a tile, is the engine's sizing parameter (accepted from 2 to 4, planned 4),
and it is set to bring the engine nearest 320,000 placed cells. It was chosen on the counts below, all at
commit dd50018 except the first syntheses.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - registers
   * - ``spg_tile`` (``LANES`` = 4)
     - 2d1e3e7
     - 64,392
     - not kept
   * - ``spg_engine`` without the tiles
     - e5c01d2
     - 108,738
     - 23,788

The top was then reduced to 76,817 cells (write merge rows into its buffers, shorter queues), and the tile
grew to 73,742 cells as its pipeline was finished.

Placed cells by ``LANES``
-------------------------

Placed cells are the standard cells after timing repair and detailed placement, without taps. The top
level holds 105,423 of them. ``LANES`` = 3 is not offered by the tile, because groups of three entries
cross the boundaries of the eight-entry column words.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - tile, synthesis
     - tile, placed
     - engine, placed (4 tiles and the top)
     - distance from 320,000
   * - 4
     - 73,742
     - 80,590
     - 427,783
     - +107,783
   * - 2
     - 60,509
     - 66,862
     - 372,871
     - +52,871

``LANES`` is set to 2. At 2 lanes the engine retires 8 products a cycle on a conflict-free stream. The
bench's sustained workload measured 972 products a lane per 1,000 cycles at ``LANES`` = 2 (sign-off's bench
run at dd50018 with the package changed), against 601 at ``LANES`` = 4, where one A entry a cycle from the
dispatcher and the crossbar's bank conflicts hold the rate. The specification's goal is 950 a lane.

The tile's placement at ``LANES`` = 2 on the outline made for 4 lanes reached 55.4% utilization, so the
outline is redone for 62%.

Top cells by unit
-----------------

The top's 32,000 cells were estimated for the engine as a whole, with no share for each unit. The counts
below come from ``make LEVEL=spg_engine unit-counts`` at commit 9278f26, a synthesis that keeps each unit
apart, so its total is 1,489 cells above the flow's own synthesis of the same RTL (72,790 cells and
21,287 registers). Registers are the flops and latches, and clock gates are counted apart.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - area (um2)
   * - ``write_merge``
     - 19,887
     - 6,126
     - 23
     - 3,314.7
   * - ``dispatcher``
     - 16,939
     - 5,969
     - 28
     - 2,913.0
   * - ``xbar``
     - 13,045
     - 3,368
     - 18
     - 2,004.9
   * - ``fetcher``
     - 9,709
     - 1,739
     - 0
     - 1,397.3
   * - ``allocator``
     - 7,437
     - 1,615
     - 64
     - 1,054.4
   * - ``csr``
     - 4,049
     - 1,248
     - 1
     - 612.5
   * - ``axi_wr``
     - 1,764
     - 688
     - 4
     - 276.8
   * - ``axi_rd``
     - 918
     - 373
     - 3
     - 155.7
   * - ``reg_front``
     - 485
     - 158
     - 0
     - 72.1
   * - ``spg_engine`` (reset pipeline and glue)
     - 46
     - 16
     - 0
     - 6.9
   * - total
     - 74,279
     - 21,300
     - 141
     - 11,808.1

The write merge and the dispatcher alone take 36,826 cells, more than the whole estimate, and the
crossbar and the fetcher bring the top to 49,580 before the allocator. Registers are 29% of the cells
and 21,300 on their own, two thirds of the estimate. They are the drain and merge queues, the
crossbar's request queues and bank output and return registers, and the dispatcher's rings, which the
registered handshakes and the B-request latency table require (the specification, B request latency).

The same count of the tile (``make LEVEL=spg_tile unit-counts``) gives 63,369 cells, of which the two
lanes take 8,569 (14%) and rank, symbolic, the B requests and the drain 50,346. Dropping two lanes
therefore saved 18% of a tile (73,742 to 60,509 synthesized cells), not the third that the
requirements expect.
