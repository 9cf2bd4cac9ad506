Stepping B 1: rotating bank arbitration tried on the routed tile
================================================================

The first change of stepping B was tried on the tile of commit f934b73 (``LANES`` = 4), before stepping A
is frozen. The change is the RTL patch ``eco/spg_tile_b_arbitration.patch`` and the script
``eco/spg_tile_b.tcl``, which rewires spare cells of the issue-check group on the routed database. Every
run used a copy of that commit under ``build/eco``. On the tile as committed the script cannot run,
because the synthesized tile holds no net that carries a lane's request or grant. With four kept nets and
four buffers added to stepping A (the second set of hooks below) and a larger spare group, the change
routes with no router violation, is proved equal to the patched RTL, and leaves 32.0 ps of setup slack at
SS on the issue check. It fits, provided that stepping A takes the hooks, the spare cells and the
slack listed under `What stepping A must hold`_.

The change
----------

Each tile holds a two-bit pointer that names the lane with the highest priority. The other lanes follow
in rotating order from it (with the pointer at lane 2 the order is 2, 3, 0, 1). A requesting lane is
granted its bank unless a requesting lane earlier in that order names the same bank. The pointer steps to
the next lane at the end of every cycle in which a requesting lane is refused its bank, that is, in which
two requesting lanes name one bank. ``rst_n`` sets it to lane 0. It counts in Gray code (lanes 0 to 3 as
00, 01, 11 and 10), so the spare gates decode it with no exclusive-or.

Only the winner of a bank changes. The set of banks that issue and the stall are the same under any
priority, because every bank with a request issues exactly once and every bank with two requests stalls
the group. The lanes of one group hold distinct slots, and the next group waits for the stall to clear,
so updates of one slot are still added in program order.

Gates
-----

The script maps the change onto 42 spare gates and the two spare flops of the group ``spare_issue_0``.
The group lies at x 90.7 to 94.4 um and y 43.7 to 46.7 um, inside the issue-check region (x 88.9 to 96.3,
y 41.2 to 48.6), and about 5 um from the four grant buffers at its north-west corner.

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - pointer, Gray coded
     - 2 ``SDFHx1_ASAP7_75t_L``
   * - pointer decode: lane first and its complement
     - 2 ``INVx4``, 4 ``NOR2x2``, 4 ``NAND2x2``
   * - another lane shares the bank and comes first (12 pairs)
     - 12 ``NOR2x2``
   * - lane refused its bank
     - 4 ``AO222x2``
   * - grants into the kept grant buffers
     - 4 ``INVx4``, 4 ``NOR2x2``
   * - conflict, pointer step and reset
     - 2 ``AO22x2``, 3 ``NOR2x2``, 1 ``INVx4``, 2 ``AOI22x1``

All gates are the ``_SL`` (SLVT) cells of the group. The 42 gates take 23 ``NOR2x2``, 7 ``INVx4``,
4 ``NAND2x2``, 4 ``AO222x2``, 2 ``AO22x2`` and 2 ``AOI22x1``, against 3, 2, 3, 1, 2 and 2 in the group
today. Every other cell keeps its place, size and clock, and the only stepping-A cells whose pins move are
the four grant buffers, whose inputs leave the fixed-priority grants for the new ones.

Cause and fix
-------------

The tile as committed (build A) gives the script nothing to connect to. Synthesis folds the requests and
the fixed-priority grants into the hazard compare and the stall: a lane's "pending and not granted" term
feeds its own live bit and the stall tree directly, and no net carries a request or a grant. Rebuilding
the whole arbitration from the lane registers would take 60 to 90 gates (the rotating arbiter alone maps
to 88 cells of the group's types) and could not reach the issue mux selects, which are split the same way.

The first set of hooks (build H1) kept the requests, the six request-and-bank conflicts of lane pairs and
the grants with ``(* keep *)``, and the layout held the nets with ``set_dont_touch`` from the first read,
since without it the layout renamed or joined seven of the 14 nets. The change then
took 30 gates, but every grant waited for both requests of a pair and then for two more gates, and the
stall still read the grants. The issue check went from +94.1 ps to -88.0 ps, and single endpoints lost up
to 230 ps.

The second set of hooks (build H2) keeps comparisons that depend on the bank registers alone, so the late
requests enter the change at its last two gates:

- ``request`` (four nets, ``(* keep *)``),
- ``bank_differs``, one net for each lane pair, high when the two lanes name different banks
  (``(* keep *)``),
- ``grant`` through four buffers instantiated behind a wrapper, so that lane 0's grant is a net apart
  from its request and the script moves only the buffers' inputs,
- the stall computed as "pending and not requesting, or two requests to one bank", which equals the
  fixed-priority form and no longer reads the grants.

The stall paths then lose at most the load of the spare inputs on the request nets.

Results
-------

Each build is a copy of f934b73 taken through the flow to routing, the hooks added to its RTL, its layout
settings and its spare group. The script ran as ``make spg_tile_b ECO_B_SOURCE=<the copy's route.odb>`` and
the proof as ``make spg_tile_b-equivalence ECO_B_BASE=f934b73``. Timing is from the routed DEF, extracted by
OpenROAD with the platform's rules, at SS and FF in the ``func`` mode (``make spg_tile_b-timing``). The issue
check is every path that starts at a lane's pending registers (``stage_live[2]`` and ``stage_slot[2]``).
Losses are taken endpoint by endpoint over its 2,000 worst endpoints.

.. list-table::
   :header-rows: 1

   * - build
     - issue check at SS before (ps)
     - after (ps)
     - worst loss through the grants (ps)
     - worst loss elsewhere (ps)
     - router violations before, after
     - equivalence
   * - A, as committed
     - +66.5
     - the script stops
     - -
     - -
     - 0, -
     - -
   * - H1
     - +94.1
     - -88.0
     - 230 (``read_product``), 201 (row-buffer ``raddr_in``)
     - 121
     - 3, 3
     - different (a row-buffer enable)
   * - H2
     - +86.6
     - +32.0
     - 104 (``read_product``), 91 (row-buffer ``raddr_in``)
     - 44
     - 61, 0
     - equivalent, 41 s

In H2 the issue check becomes the worst path of the tile (+32.0 ps against +33.3 ps before, in the
multipliers). The hold slack at FF is +4.6 ps against +4.7 ps, on a scan path of the drain. The pointer
flops have +279 ps of setup slack at SS and +31.8 ps of hold slack at FF (their scan input). The hooks
cost no area worth counting (14,301 um2 with and without them). The router's violations before the change
are stepping A's own: the flow's route left 1,586 along the pin column of the west banks, and a second
call of the router left 61, which the script's own call then cleared. The same script on the flow's route
of H2, with its 1,586 violations, left 63, none on a net that the change touched, and +20.2 ps on the
issue check, so the routes alone move that slack by about 12 ps.

.. code-block:: text

   Startpoint: g_lane[1].u_lane.stage_slot[2][6]$_DFFE_PP_   (H1, after the change)
   _125133_/Y (AND3x1_ASAP7_75t_SL)               75.0  692.8   pair conflict
   spare_issue_0_cell25/Y (AO222x2_ASAP7_75t_SL)  66.2  759.0
   spare_issue_0_cell10/Y (NOR2x2_ASAP7_75t_SL)   34.0  793.0   grant[0]
   _125131_/Y (AND3x2_ASAP7_75t_SL)               82.4  875.3   issue select
   u_row_buffers.g_bank[4].u_ram.u_macro/raddr_in[0]     1111.2
                                                   -88.0  slack (VIOLATED)

The equivalence checker proved H2 equal to the patched RTL once the hints came from a synthesis of the
patched RTL and the two pointer flops carried the name of the RTL register in the checker's copy of the
netlist (``make spg_tile_b-equivalence``, with its command in ``tools/equivalence/eco_check.sh``). With the
hints of the tile's own synthesis, which describe the RTL before the change, the check of H1 ended without
an answer after 600 s. With the new hints but without the names, H2 ended the same way. H1 was
reported different at the read enable of row-buffer bank 3, with and without the names, and the
difference is real: in H1 that enable reads the kept grants of lanes 0 to 2 but builds lane 3's from the
kept requests and pair conflicts, so it stayed on fixed priority. ``(* keep *)`` keeps a net but does not
make every reader use it. The grant buffers of H2 are instantiated cells, which synthesis does not look
through, and the proof of H2 shows that every reader takes the grants from them. As a check of the check,
a copy of the H2 netlist with one input of lane 0's ``AO222x2`` moved to another pair's term was reported
different (after 467 s).

The patched RTL passed all ten runs of the testbench (``+test=workload`` 574 products a lane per 1,000
cycles, as before the change). A separate bench drove the issue check with random requests for 20,000
cycles and found the grants of the rotating priority in every cycle, 6,097 of them with a conflict and
each lane winning against each other lane in about a third of those. The gate equations of the script
were compared with the RTL's for all 16,384 combinations of requests, banks and pointer.

What stepping A must hold
-------------------------

- The hooks of H2 in ``spg_issue_check``, and ``set_dont_touch`` on their nets from the first layout
  session, before the floorplan removes buffers. In H2 they read as below on f934b73, with
  ``(* keep *)`` also on ``grant`` in ``spg_tile``. ``spg_keep_buffer`` holds one ``BUFx4_ASAP7_75t_L``
  and needs a simulation model beside the clock gate's.

.. code-block:: systemverilog

   (* keep *) logic [LANES*LANES-1:0] bank_differs;
   logic [LANES-1:0] grant_fixed;
   logic             conflict;

   always_comb begin
     bank_differs = '0;
     conflict = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       grant_fixed[lane] = request[lane];
       for (int lower = 0; lower < lane; lower++) begin
         bank_differs[lower*LANES+lane] = bank[lower] != bank[lane];
         if (request[lower] && !bank_differs[lower*LANES+lane]) begin
           grant_fixed[lane] = 1'b0;
           conflict = conflict || request[lane];
         end
       end
     end
   end

   for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
     spg_keep_buffer u_grant (
       .a (grant_fixed[lane]),
       .y (grant[lane])
     );
   end

   assign stall = |(pending & ~request) || conflict || hold_row_end;

- An issue-check spare group with at least the cells that the change uses and a few to spare:
  ``NAND2x2_ASAP7_75t_SL 6 NOR2x2_ASAP7_75t_SL 26 AOI22x1_ASAP7_75t_SL 3 OAI22x1_ASAP7_75t_SL 2
  AO222x2_ASAP7_75t_SL 5 AO22x2_ASAP7_75t_SL 3 INVx4_ASAP7_75t_SL 9 BUFx4_ASAP7_75t_SL 2
  SDFHx1_ASAP7_75t_L 2`` (64 cells, 5.4 um2 more than the group of today).
- Setup slack at SS of at least 120 ps on the issue-check paths through the grants (row-buffer read
  addresses and enables, the lanes' read registers and live bits), which is the 104 ps that they lost and
  about 15 ps for the routes of the changed nets. The other issue-check paths lost 44 ps, so the 60 ps of
  the architecture covers them.

Not done or not checked
-----------------------

- The trial ran at ``LANES`` = 4. Commit 7a9450f set ``LANES`` to 2 and arbitrates two lanes for two
  adders (``pipe_of``), so the patch does not apply to the tree of today, and the script's gates are those
  of four lanes. At two lanes the pointer is one flop, and the change maps onto about 12 gates of the
  group's types. The trial has to be repeated on the tile that will be frozen, and ``ECO_B_BASE``
  (``HEAD`` by default) names the tree that the patch is applied to.
- Shift-mode timing, sign-off of the configuration ``spg_tile_b`` with its ``[frozen]`` table, the top
  (``spg_engine_b``) and the sticky flag through the spare pins were not started.
- Hold was checked at FF in the ``func`` mode only.
