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
