Equivalence 1: placed netlists of both levels against the RTL
==============================================================

Both levels were synthesized and placed in a copy of the tree, and the placed netlist of each was compared
with its RTL by the equivalence checker. The placed netlist is the last one of the flow today: it holds the
scan flops, the spare groups, the stitched chains and the buffers of repair. It is written from the placed
DEF by OpenROAD without taps. The scan outputs are taken off the reference and off a copy of the netlist,
and ``scan_en`` is held at 0. Macros, and at the top the four tiles, are compared at their pins. The
commands, job settings and the checker's own messages are with the tool notes in ``tools/``.

Cause and fix
-------------

The first tile run ended with no answer, because no reset was named and the netlist could start in states
that the RTL never reaches. Naming ``rst_n`` low for four clock cycles fixed that, but the search was still
open after nine minutes. The stages that synthesis writes beside its netlist, given to the checker as hints,
brought the tile down to under a minute. Synthesis writes the same netlist with and without them.

The top then gave no answer after 1,063 s. The points left open were the enables of the write-combining
buffers, behind the input queues of the write merge. Those queues are ``top_fifo`` instances with six slots
and a three-bit read index, so the reference reads an unknown value for the two index values past the end,
which the logic never reaches from reset. With an unknown value of the reference allowed to take any value
that serves, the top is equivalent in under a minute. Giving the queue eight slots, or a head that is
defined for every index, would let the top be checked without that allowance.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - job
     - result
     - time (s)
   * - tile
     - no reset, no hints
     - no answer
     - 110
   * - tile
     - reset, no hints
     - open, stopped
     - 560
   * - tile
     - reset, hints
     - equivalent
     - 37
   * - top
     - reset, hints
     - no answer at the search budget
     - 1,063
   * - top
     - reset, hints, unknown reference values free
     - equivalent
     - 51
   * - top
     - the same, on the synthesized netlist
     - equivalent
     - 47

The final settings were then run through the make targets on a later tree, where the top needs no override
of the barred cells. The tile took 41 s and the top 44 s, at four threads and under 3 GB each, so the
check adds about a minute and a half to CI.

Faults
------

Each check was also run on a copy of the netlist with one gate changed. Turning the output buffer of
``stat_busy`` (tile) or ``axi_rd_arvalid`` (top) into an inverter was reported as a difference at that port
after 117 s and 299 s. Turning one AND gate inside the tile into an OR gave no answer when the 600 s budget
ran out, which fails the check as well, but does not show where the fault lies.

Not checked
-----------

The scan chains, because ``scan_en`` is held at 0 (the scan shift simulation covers them). Glitches and
clock-domain crossings at the top, where the control rule is off because of the second clock. The inside of
the SRAMs and of the tile at the top, which are compared at their pins. The top queue's value for an index
past its last slot.
