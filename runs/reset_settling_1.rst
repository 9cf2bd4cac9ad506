Reset settling 1: settling time of the registers that sample the core reset's asynchronous fall
===============================================================================================

Design review R32 left open how long a register that samples the core reset synchronizer's output has to
settle when that output falls between two clock edges. ``make reset-settling`` (commit 4ed9eb9) answers it
on the build of the run record Stepping D 1: stepping D's routed top and stepping B's routed tile, timed
flat at SS in the ``func`` mode with the netlists and parasitics of ``make flat-timing``. It took 23 s.

The registers are the endpoints of the timed paths from ``u_core_reset.second_stage`` whose pin is a
data input: 30 registers, the 12 of the reset pipeline (``reset_stage``, ``csr_rst_n``, the six unit resets
and ``tile_rst_n[0]`` to ``[3]``) and 18 of the two AXI masters, which take the port gate
(``core_reset_n && csr_rst_n``). The figure of each is its worst setup slack: the time that its output has
to settle beyond the nominal clock-to-output delay before the registers it reaches capture it. It is given
over every path, and again with the synchronizer's output held at its reset value, as it stays from the
fall to the second edge after ``rst_n`` rises, so that paths that this value masks are left out.

.. code-block:: text

   figure sampling_registers 30.0
   figure settling_kept_min_ps 231.2
   figure settling_all_paths_min_ps 66.7
   figure settling_held_min_ps 133.1
   settling   228.6 ps held,    66.7 ps all paths, csr_rst_n$_DFF_P_
   settling no path held,   389.3 ps all paths, reset_stage$_DFF_P_
   settling   133.1 ps held,   133.1 ps all paths, u_axi_rd.u_beat.count$_DFF_P_

- Into the register front end's core side, ``core_ack`` and ``core_rdata``, which the core reset does not
  reset and which R32 names, the least settling time is 231.2 ps, from ``csr_rst_n`` through
  ``access_valid`` and the register read multiplexer to ``core_rdata[15]``.
- Over every register and path it is 66.7 ps, from ``csr_rst_n`` to the output port ``axi_rd_arvalid``
  through the port gate. That path is masked while the synchronizer's output is low, so it carries nothing
  from a metastable ``csr_rst_n``.
- With the output held, the least is 133.1 ps, from the read master's ``u_beat.count`` to its
  ``outstanding[7]``; ``reset_stage`` then reaches no register, since the pipeline's input is gated by
  the same output.

The cell library gives no metastability time constant, so no failure rate is computed from these times.
The falling edge is asynchronous to ``clk`` in any case, so the figures bound the settling time and
nothing more. A wrong register name and a pattern that matches no register each stop the report with an
error (``RESET_SYNC_REGISTER=u_core_reset.first_stage_missing``, ``KEPT_REGISTERS='u_reg_front.nothing*'``).
The report was not run at FF, where every path is faster.
