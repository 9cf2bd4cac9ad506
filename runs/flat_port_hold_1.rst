Flat port hold 1: the chip ports' hold in flat timing and in sign-off
=====================================================================

Flat timing of release 1.1's layouts (run record Sign-off 7) gives hold at FF of +6.0 ps in the functional
mode, 3.3 ps below release 1.0's +9.3 ps. The worst path is no longer inside a tile, where hold stays at
+9.3 ps in all four instances, but the read address port's output register
``u_axi_rd.u_address.out_data[6]`` to ``axi_rd_araddr[2]``. Sign-off's timing of the top gives that port
+42.3 ps. This record finds where the 36.3 ps between the two come from.

The chip ports' budgets count from a reference register that the constraints pick, the one whose clock
arrival lies nearest the mean arrival of the clock's registers. In flat timing those registers are the
engine's 77,170, four tiles' among them, and the mean at FF is 305.9 ps. The register picked is
``u_tile0/u_b_request.u_value_fifo.entries[1][80]``. Sign-off times the top with the tiles as timing
views, so its mean is that of the top's own 21,474 registers, and it picks
``u_dispatcher.u_prepared.g_slot[1].slot_q[42]``.

``make flat-port-reference`` loads the same flat design as flat timing and times the chip ports from each
reference pin in turn, at the same budgets. It ran on the timing views of the Sign-off 7 build (commit
84386ea, FF, functional mode, 3 threads, 30 s).

.. list-table::
   :header-rows: 1

   * - reference pin
     - its clock arrival at FF (ps)
     - output hold (ps)
     - input hold (ps)
     - output setup (ps)
     - input setup (ps)
   * - the constraints' own, nearest the mean of all registers (a tile's)
     - 305.9
     - +6.0
     - +36.4
     - +292.7
     - +247.7
   * - nearest the mean of the top's registers
     - 292.4
     - +24.0
     - +24.1
     - +284.9
     - +262.4
   * - sign-off's own, ``u_dispatcher.u_prepared.g_slot[1].slot_q[42]``
     - 292.3
     - +24.5
     - +24.4
     - +285.2
     - +262.9

The choice of reference accounts for 18.5 of the 36.3 ps. The other 17.8 ps lie between the two timers on
the same path and reference pin. Flat timing takes the reference pin's late arrival for an output's hold
(312.0 ps) with a reconvergence credit of 20.3 ps against the launching register. The data arrives at
324.2 ps, and with the 8 ps hold uncertainty that gives +24.5 ps. Counted from the pin's early arrival
(272.7 ps) with no credit it would be +43.5 ps. Sign-off lists that pin at 309.1 ps and the launching
register at 294.7 ps, 16.8 and 15.1 ps later than flat timing finds them (292.3 and 279.6 ps, the mean of
early and late), so its +42.3 ps fits an early arrival with no credit. Sign-off's own path for this port
was not read, so this is an inference from the figures. Run record Closure 1 found the same kind of
difference in the flow's output slacks, for setup and for hold.

Flat timing is therefore the stricter of the two at the chip ports, and it passes. Inside the tiles flat
hold is +9.3 ps, as in release 1.0. The worst flat path moved to this port when release 1.1's top was
rebuilt from its grid stage on, with a new clock tree and new hold repair. Release 1.0's flat figure for
this port was not kept, so how far the rebuild moved it is not known. No change was made, because a hold
buffer on the read address outputs needs a new layout of the top and new sign-off runs.
