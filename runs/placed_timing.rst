Placed timing at the slow corner
================================

Timing was read on the legalized placement (``make place``) in functional
mode at the slow corner (1.08 V, 125 C), with placement parasitics, ideal
clocks, 5% derates on cells and nets, 0.26 ns setup uncertainty, all 9,699
flops replaced by scan flops and no timing repair yet.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - Failing endpoints
     - TNS (ns)
   * - ``core_clk``
     - -0.678
     - 75
     - -16.95
   * - ``jtag_tck``
     - -16.842
     - 21
     - -340.74
   * - ``soft_clk``
     - -4.166
     - 22
     - -86.58
   * - ``rst_n``, ``jtag_trst_n`` bounds
     - -11.17
     - 95
     - -405.32
   * - ``sample_clk``
     - +8.072
     - 0
     - 0
   * - all
     - -16.842
     - 213
     - -849.58

Global placement ended at an overflow of 0.10. Hold at the fast corner fails
on 138 endpoints by up to 0.24 ns, all at SRAM inputs (``A_BM``,
``A_BIST_DIN``), with ideal clocks and no hold repair.

Board load on the inputs
------------------------

The constraints put the board driver (``sg13g2_buf_4``) and 10 pF on every
port, inputs included. A ``buf_4`` takes about 10 ns to drive 10 pF at the
slow corner, and the input pad then sees a 13 to 16 ns slope and adds another
10 ns:

.. code-block:: text

   45.000   v input external delay      (falling edge at 25 ns, then 20 ns)
    9.963   54.963 v jtag_tms (in)
    9.955   64.918 v u_pad_jtag_tms.u_pad/p2c (sg13g2_IOPadIn)
    ...
   66.232   data arrival time, 49.389 required, slack -16.842

TMS and TDI have 5 ns from the budget to the rising edge, so no design can meet
them with this load. The same 20 ns reaches the reset trees: ``rst_n`` arrives
at the core after 19.85 ns against its 8.68 ns bound, and ``jtag_trst_n``
misses by 5.17 ns at the TAP registers. The sample port has 29 ns and passes
with 8 ns to spare. This needs a decision on the board model for inputs (a load
that the driver sees, or none), which the locked limits set for every port.

To size the effect, the same placed design was timed once more with the input
loads set to zero after the constraints were read:

.. list-table::
   :header-rows: 1

   * - Group
     - 10 pF on inputs
     - No load on inputs
   * - ``jtag_tck`` WNS
     - -16.842
     - +1.895
   * - ``rst_n``, ``jtag_trst_n`` bounds WNS
     - -11.17
     - +7.185
   * - ``sample_clk`` WNS
     - +8.072
     - +26.796
   * - all, TNS
     - -849.58
     - -103.61

Soft-bit port
-------------

The soft-bit outputs miss by 4.2 ns because ``soft_clk`` is still ideal: the
data carries the 4.5 ns of the output pad into 10 pF, while the capture edge
has none of the toggle register and pad delay that it will carry once clocks
are propagated. With both through equal pads the window is the planned
8.68 - 7.0 - 0.26 ns less the skew, so this group is judged after the clock
tree.

Core clock
----------

The worst ``core_clk`` path runs from a lane queue's read pointer in the
scheduler through the queue's read mux, the descriptor decode and the fetch
address logic to ``u_fetch.read_request`` of lane 1: 40 gates in one cycle,
with a ``nor2_1`` driving 0.1 pF (1.1 ns). The other failing paths end in
``u_fetch.next_sample``, ``following_sample`` and ``symbol`` of both lanes,
from the lane's ``cycle`` counter through a high-fanout decode. Timing repair
may recover part of the 0.68 ns, but the queue-to-fetch path needs a register
in the RTL to leave margin for the clock tree.

The shift, capture and MBIST constraints are read on the placed design at the
end of the stage and stop the flow on any unmatched name or untimed endpoint;
all three pass. Not judged yet: the clock tree, the slack of those three modes,
and anything after placement.
