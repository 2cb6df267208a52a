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
only this stage and the ones after it. The first two versions below made setup
worse, so the stage was taken out of the flow again (the revert after
``0fe6599``). The third version, which makes its electrical changes itself and
leaves the resizer only setup and hold, is the flow's touch-up stage now.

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

Third version: electrical changes by the stage itself (in the flow)
--------------------------------------------------------------------

The third version (``flow/touchup.tcl``) keeps the clock split and replaces
the resizer's slew, capacitance and fanout repair by changes of its own, each
with a margin against the diodes of the antenna rounds that follow:

* each SRAM input over 90% of the views' tightest input limit (0.5952 ns at
  slow) gets a ``sg13g2_buf_4`` on that pin alone, 50 um from the pin towards
  its driver, just outside the macro's 40 um halo (46 pins);
* with the design's slew limit at 90% of the library's (2.26 ns), each
  standard-cell net over its slew or capacitance limit gets a ``sg13g2_buf_8``
  beside its driver (13 nets);
* each data net with more than 8 pins, antenna diodes counted, is split along
  its wider spread into groups of at most 8 pins, each behind a
  ``sg13g2_buf_4`` at the group's centre (23 buffers), so that the resizer,
  which counts diodes as loads, finds no fanout to repair.

The resizer's commands stay in the later sessions: after database edits in the
same session, ``insert_buffer`` stopped on its parasitics state (EST-0104), and
``repair_timing`` crashed in the global router's callback unless
``repair_design`` had run first in that session. The stage then runs the ECO's
repair step for setup at slow in func (its ``repair_design`` found nothing
left: 4 buffers, 1 resize and 12 pin swaps by ``repair_timing``, +0.011 ns on
placement estimates of the changed nets), the ECO's hold step in func, shift
and capture at the three corners (9 hold buffers, all in func), routing of
2,688 nets (23 min), three antenna rounds (30, 1 and 0 nets, 44 min) and the
reports. Legalization found no room for two of the macro input buffers with
the unchanged cells locked; the cells within 25 um of them (111) were then left
free to move, and their nets were rerouted with the others. The stage took
1 h 44 min on 8 threads.

.. list-table::
   :header-rows: 1

   * - Item, after routing and extraction (flow figures)
     - Release 1.0
     - Touch-up, third version
   * - setup at slow, func
     - -0.020 ns, 2 endpoints
     - -0.020 ns, 3 endpoints, TNS -0.044 ns
   * - setup at slow, mbist
     - -0.011 ns
     - -0.014 ns, 1 endpoint
   * - setup at typical and fast, func
     - +0.720, +0.936 ns
     - +0.720, +0.936 ns
   * - hold at slow, typical, fast (func)
     - +0.037, +0.025, +0.010 ns
     - +0.048, +0.045, +0.024 ns
   * - slew lines at slow, pads aside
     - 19
     - 3 (``fanout34372/A`` 2.60 and ``fanout34369/A`` 2.53 against 2.51 ns,
       bank 5's ``A_DIN[15]`` at 0.60 ns)
   * - capacitance lines, pads aside
     - 1
     - 0
   * - clock buffers over the fanout limit (diodes aside)
     - 4
     - 0

The worst path in func is the one of release 1.0 in a new form:
``bist_mode_after``, whose clock arrives at 4.32 ns, to the write address of
bank 6's collar, whose clock arrives at 4.04 ns. It now passes through
``place25786`` (``sg13g2_buf_2``, 0.255 pF routed, 0.77 ns) and the fanout
group buffer ``touchup_group_1`` (``sg13g2_buf_4``, 0.265 pF routed, 0.70 ns):
the setup session saw both group nets as placement estimates, much shorter
than their routes. The 0.28 ns between the two clocks is the routed tree's
imbalance (``runs/release_1_0.rst``).

Trial: balancing the core register tree after routing (not adopted)
---------------------------------------------------------------------

The routed core register skew is 0.700 ns at slow against 0.40 ns. With the
release layout's extraction, the registers of the ungated trunk arrive 0.33 to
0.48 ns earlier than the tree stage estimated, and those of the bank and pilot
collars' gated read clocks 0.08 to 0.17 ns later (4.49 to 4.55 ns against a
mean of 4.12 ns). A balance step on the extracted wires (``flow/rebalance.tcl``
at ``0262aba``, not sourced by the flow) was tried as part of the touch-up,
in a copy of the
build folder and beside the third version:

* it chose the 0.34 ns window (the target less 0.06 ns) that left the fewest
  registers outside (3.949 to 4.289 ns: 222 early, 847 late);
* it took out 31 balance cells of the tree stage above late registers whose
  earliest register stayed inside the window, added 8 delays ahead of tree
  cells whose registers were all early, and lifted 7 early registers to a
  buffer of their own.

With the changed nets estimated from placement, the registers read 3.815 to
4.323 ns (0.508 ns) and setup -0.064 ns, hold -0.53 ns on 43 endpoints. The
setup repair strung 17 ``rebuffer`` cells on lane 0's FIR path and left it at
-0.256 ns; the hold session at slow added 42 buffers, and the one at typical
stopped when the legalizer found no room for one of its buffers (DPL-0036).
The earliest registers after the step were bank 8's collar write registers at
3.815 ns: their leaf buffer's input net had read 0.22 ns of wire delay
extracted, and once a balance cell above it was taken out, the net was
estimated from placement with almost none. A balance step on a routed tree
judges the nets that it changes by estimates that miss exactly the detours it
corrects, so the routed tree's balance has to come from the tree stage: clock
wires estimated as they are routed, or a rebuild of the tree from the routed
trunk's extraction.

Trial: a second pass of the ECO's steps after the touch-up (stopped)
--------------------------------------------------------------------

A second pass of the ECO's repair, hold, routing, antenna and report steps on
the touched-up layout, in a copy of the build folder, was meant to let the
setup repair see the routed wires of the fanout groups. Its setup session read
-0.020 ns before repair. The touch-up's own antenna rounds had left four data
nets with 9 to 11 pins, diodes counted (``place25774``, ``touchup_detour_4``,
``fanout34393``, ``touchup_detour_12``), and the ECO's ``repair_design`` split
them again, one buffer moving 103 um in legalization; after ``repair_timing``
the session read -0.139 ns on three endpoints and -0.136 ns of hold. The run
was stopped in its hold sessions. Any pass of the ECO's repair step has to
follow the touch-up's fanout split on the nets as the last antenna round left
them.

Sign-off of the third version
-----------------------------

``make signoff`` at ``0262aba``, in the build folder of the release run (the
stages up to the ECO have the same inputs and were kept), ran the touch-up,
the finish, the GDS and the final batch:

.. code-block:: text

   SIGNOFF OPEN lipari_demod (not signed off): 28 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

   OPEN  slack        76 of 78 items passed
     fail setup/func/slow_1p08V_125C: -0.01991 ns, bist_mode_after/Q to
       g_bank[6].u_collar.write_address[6]/D; 3 of 23068 endpoints miss
     fail setup/mbist/slow_1p08V_125C: -0.014141 ns, lane 0 FIR
       operand_second[17]/Q to partial_q[21]/D; 1 of 23050 endpoints miss
   OPEN  electrical   33 of 37 items passed
     fail slew/{func,shift,capture,mbist}/slow_1p08V_125C: 3 pins over;
       fanout34372/A 2.599 ns, fanout34369/A 2.529 ns (at most 2.507),
       g_bank[5] A_DIN[15] 0.598 ns (at most 0.595)
   PASS  record       22 of 22 items passed (within 2% of release 1.0's)

Hold is met at every mode and corner, +0.024 ns at least; DRC 0 markers,
LVS 25 of 25; IR 0.49% at 102.1 mW and 0.54% at 112.2 mW (memory BIST);
81,785 standard cells, 57.6% routed utilization, 4.939 m of signal wire. The
own scripts: handoff 14 views, xcheck 4 of 4, check-layout all pass (1,231
hold buffers, 1.48%; scan wire 4.17%), the tree stage's skew 0.329 ns, the
routed skew 0.710 ns (``make clock-tree-report-routed``, fails against
0.40 ns). ``make scan-shift`` stopped at its 240 s simulation limit, in the
batch and once more alone, after loading every pattern correctly; its flush
of 3,210 cycles needs about 300 s on this netlist, and with the limit at 600 s
it passed in 330 s, its self-test failing as it must.

The two pins on ``net34372`` sit on a 2 mm net driven by ``fanout34373``
(``sg13g2_buf_2``) that case analysis holds at 0 in func, and the touch-up
skips nets held constant, as the ECO's detour buffering does; sign-off judges
their slew in every mode. Bank 5's ``A_DIN[15]`` was under 90% of its limit
before the touch-up and reached 0.598 ns after its antenna rounds.
