Closing placed timing at the slow corner
========================================

Three changes took the placed design from -16.84 ns to +0.02 ns on
``core_clk`` at the slow corner (1.08 V, 125 C, 5% derates, 0.26 ns setup
uncertainty, scan flip-flops and clock gates in, ideal clocks, placement
parasitics). Each was judged on a full run of ``make place``.

Board load on the inputs
------------------------

The constraints put 10 pF on every port, inputs included, so the
``sg13g2_buf_4`` board driver took about 10 ns to swing ``jtag_tms`` and the
input pad added another 10 ns (the placed timing record shows the path). The
specification gives the 10 pF load for outputs and the ``buf_4`` driver for
inputs, so ``set_load`` now applies to outputs alone. JTAG went from -16.84 ns
to +1.89 ns and the reset bounds from -11.17 ns to +3.93 ns.

Descriptor register in the lane
-------------------------------

The worst ``core_clk`` path then ran from the lane queue's read pointer in the
scheduler through the queue mux and the descriptor decode into the lane's
fetch request, about 40 gates:

.. code-block:: text

   Startpoint: u_core.u_scheduler.g_lane[1].u_queue.read_pointer[0]
   Endpoint:   u_core.g_lane[1].u_lane.u_fetch.read_request
     3.200 ^ _132383_/Y (sg13g2_nor2_1)      fanout 3, slew 1.236
     8.631 ^ u_fetch.read_request/D
    -0.678   slack (VIOLATED)

The lane now takes each descriptor into its own register when it accepts it,
and starts the burst one cycle later. The lane's symbols are unchanged (the
lane bench is bit-exact against the model and every chip bench run passes),
and the drain of the workload slot stays at 16,393 cycles. The derotation and
phase-error registers also lost an enable mux that they did not need.

Timing repair on the legal placement
------------------------------------

The remaining misses were the phase loop's multiply in cycle 0, from the
``factor`` registers to ``phase_error`` and ``error``, by up to 0.37 ns. The
placement stage now runs ``repair_timing -setup`` with a 0.1 ns margin on the
legal placement and legalizes again. It inserted 64 buffers, upsized 81 cells
and swapped pins on 68, and closed ``core_clk``. The worst path is still in that loop:

.. code-block:: text

   u_loop.phase_error[2] -> u_loop.factor_q[3]     0.024 slack (MET)
   u_loop.factor_q[1]    -> u_loop.phase_error[0]  0.061 slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` WNS (ns)
     - All groups WNS (ns)
     - All groups TNS (ns)
     - Cells
   * - place_sized
     - -0.678
     - -16.842
     - -849.6
     - 66,713
   * - place_inputs_unloaded
     - -0.62
     - -4.294
     - -108.4
     - 66,631
   * - place_lane_register
     - -0.37
     - -4.276
     - -97.4
     - 67,039
   * - place_repaired
     - +0.02
     - -4.179
     - -87.2
     - 67,103

What is left
------------

The soft-bit outputs still show -4.18 ns. That figure is not real: with ideal
clocks ``soft_clk`` gets none of the delay of its own toggle register and
output pad, while the data carries the same delay through its register and
pad. With every clock propagated (and no tree yet) the capture edge moved by
4.25 ns, which leaves the skew between the data and clock pads. The port is
judged after the clock tree.

Hold at the fast corner fails by up to 0.19 ns at the SRAM mask and BIST data
inputs (``A_BM``, ``A_BIST_DIN``), with no hold repair and no early SRAM clock
yet. Shift, capture and MBIST timing were not run at placement.
