Post-route touch-up
===================

The release run of ``81c30e3`` left two kinds of sign-off items open after
its post-route ECO (``runs/release_1_0.rst``):

* setup at slow, -0.020 ns on two endpoints after the ECO's antenna rounds
  (-0.009 ns on one before them);
* electrical: 19 core pins over their slew limit, most of them SRAM inputs
  that the antenna diodes of the ECO's last rounds pushed just over
  0.60 ns, one buffer at 309 fF against 300 fF, and four clock buffers with a
  fanout of 16 against 8.

The clock buffers are the roots that the tree builder gives to small gated
branches (lane 0's two pipeline clocks, lane 1's pipeline clock and the
detector's gated clock): a ``sg13g2_buf_16`` driving the 16 buffers of the
branch's first level directly. The other items come from the order of the
ECO's steps: its repair sessions see the nets before the antenna diodes that
its last routing rounds add.

The touch-up stage (``flow/touchup.tcl`` and the ``touchup`` target) runs on
the ECO's routed database, after its antenna rounds:

#. Each clock buffer with more than 8 loads (antenna diodes aside) gets a
   twin of the same cell beside it, which takes the half of the loads on one
   side of the median along their wider spread. Both halves keep the
   branch's shape and the same input wire.
#. The ECO's repair step once more, at slow in func: slew and capacitance
   (``repair_design``, then a strong buffer beside the driver of each net
   still over its limit), then setup with the ECO's 0.05 ns margin.
#. The ECO's hold step in func, shift and capture at the three corners.
#. The ECO's routing step for the changed nets, its antenna step and its
   reports with the platform's extraction.

The database of the ECO stays as it was, so a change to the touch-up reruns
only this stage and the ones after it.

First trial: a setup session in mbist as well
---------------------------------------------

The first version also ran the repair step in mbist after func, as the ECO
does. On the release layout, with placement estimates for the changed nets:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup at slow before
     - Setup at slow after
   * - clock roots split (4 twins, moved up to 19.9 um in legalization)
     - -0.020 ns, 2 endpoints
     - -0.020 ns; hold at slow +0.037 to +0.019 ns
   * - repair in func (13 detour buffers, slew and capacitance lines from
       43 and 25 to 27 and 24, of which 24 and 24 are on the pads that
       sign-off judges by their tables)
     - -0.020 ns
     - +0.011 ns
   * - repair in mbist
     - +0.015 ns, no endpoint failing
     - -0.142 ns, 2 endpoints (lane 0's FIR)

In mbist nothing failed, but the resizer repaired three endpoints inside the
0.05 ns margin with 23 buffers, to +0.036 ns by its own count. Legalization
then moved three of the new buffers by 15 to 20 um, and the FIR path read
-0.262 ns; a second round brought it to -0.142 ns. The paths near the limit
in mbist are the same FIR and collar paths as in func, so the stage repairs
setup in func alone, and sign-off judges mbist. The trial was stopped after
its first hold session.
