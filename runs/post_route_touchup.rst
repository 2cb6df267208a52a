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

A touch-up stage (``flow/touchup.tcl`` and a ``touchup`` target, commits
``1674e32`` and ``8c8d3e9``) was tried on the ECO's routed database of the
release run, after its antenna rounds, in a copy of that run's build folder,
so every stage up to the ECO was the release run's own:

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

The database of the ECO stayed as it was, so a change to the touch-up reran
only this stage and the ones after it. The result below made setup worse, so
the stage was taken out of the flow again (the revert after ``0fe6599``) and
the flow is that of release 1.0.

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

Second trial: setup in func alone
---------------------------------

The stage as described above ran in full: the clock split, the repair in
func, hold in func, shift and capture at three corners, routing of 1,384
nets, three antenna rounds (8, 2 and 1 nets) and the reports with the
platform's extraction (capacitance times 1.12 at slow). 1 h 58 min on 8
threads.

.. list-table::
   :header-rows: 1

   * - Item, after routing and extraction
     - Release 1.0 (flow)
     - Touch-up
   * - setup at slow, func
     - -0.020 ns, 2 endpoints
     - -0.591 ns, TNS -8.594 ns, 21 endpoints
   * - hold at slow, typical, fast
     - +0.037, +0.025, +0.010 ns
     - -0.014 ns (bank 9's collar ``write_sample[2]`` to its macro),
       +0.009, +0.010 ns
   * - slew lines at slow, pads aside
     - 19
     - 8 (``A_BIST_EN`` of banks 8 and 9 at 1.20 ns, bank 2's
       ``A_BIST_DIN[29:32]`` and two ``A_DIN`` pins up to 0.64 ns)
   * - capacitance lines, pads aside
     - 1
     - 0
   * - clock roots with 16 loads
     - 4
     - 0
   * - setup in the session before routing (placement estimates for the
       changed nets)
     - -
     - +0.011 ns, then +0.015 ns after the hold sessions

The worst paths after routing all start at ``bist_mode_after`` and end at
the write address registers of bank 6's collar. They pass through
``fanout37401``, a ``sg13g2_buf_1`` that the repair in func inserted when it
split the fanout of ``place25786``: the resizer counts the net's antenna
diodes as loads (22 in all; without them it stays within 8, as sign-off counts it), and its
buffer drives a routed net of 246 fF at 1.55 ns of slew and 1.23 ns of
delay, where the estimate had a short net. The repair before routing never
saw that wire.

What the next attempt needs, from these two trials:

* No fanout repair that counts antenna diodes: the ECO's and the touch-up's
  ``repair_design`` should run with the diodes out of the fanout, or the
  fanout limit left to the step that splits clock roots, which counts them
  as sign-off does.
* Slew and capacitance margins in the ECO's repair (``repair_design
  -slew_margin`` and ``-cap_margin``) so that the diodes of the later
  antenna rounds stay within the limits, instead of a repair after them.
* ``A_BIST_EN`` of banks 8 and 9 needs a driver beside those macros; the
  detour buffer beside the far driver is not enough (1.20 ns after it).
* The clock root split itself worked: four twins, hold met after the hold
  sessions, no clock item in the reports.

The ECO stage changes with the first two points, so the next run restarts
at the ECO (2 h 40 min on this machine before the GDS and sign-off).
