Release 1.0 run
===============

The release run is ``make signoff`` in a clean checkout of commit
``81c30e3``, with the locked limits. The target rebuilds the layout from
synthesis to the GDS with seal ring and fill, then runs the hand-off views,
the full sign-off, the memory BIST IR case and the project's own scripts side
by side. The layout took 5 h 25 min to the GDS (tree, routing and ECO on 8
threads, the other stages on 4). The final batch was stopped once, just after
it started, and ``make signoff`` in the same checkout then ran it in full in
59 min: every flow stage kept its stamp, since the stamps are keyed on the
content of the stage's inputs, so nothing of the layout was rebuilt.

What changed since the second pass
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Record
   * - SRAM input drivers
     - each collar has its own write, mask and address registers, placed at
       its macro's pins with the read registers
     - ``runs/clock_tree_balance.rst``
   * - scan shift
     - macros held deselected and ``A_BIST_EN`` low in test mode (R1)
     - ``doc/design_review.rst``
   * - pad straps
     - VSS straps lifted to TopMetal2, so every supply pad feeds the drop
       analysis (R2)
     - ``runs/pad_supply_straps.rst``
   * - clock tree
     - clock gates placed among their registers and copied where the
       registers lie apart, the core tree balanced through the gates, far
       sinks split, early registers of a leaf lifted behind a buffer of their
       own
     - ``runs/clock_tree_balance.rst``
   * - repair
     - slew and capacitance repaired after the tree, and repair with the
       global route's parasitics before detailed routing
     - ``runs/global_route_repair.rst``

Flow figures
------------

Slow corner, func mode, from the stage logs of this run (the ECO's figures
with the platform's extraction, capacitance times 1.12 at slow).

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Release 1.0
   * - tree stage, setup WNS / TNS (placement estimates)
     - not recorded
     - -0.115 / -0.276 ns
   * - core register skew at slow, tree stage
     - 1.586 ns
     - 0.329 ns (0.268 ns at fast)
   * - global route, setup WNS / TNS
     - -1.601 ns
     - -0.889 / -39.2 ns (after repair, -1.778 ns before)
   * - detailed route, markers
     - 0
     - 0 after three antenna rounds (28, then 4 nets)
   * - routed, before the ECO
     - -4.015 ns, 144 endpoints
     - -0.729 ns, 24 endpoints
   * - detour buffers of the ECO's first and second pass
     - 122, 43
     - 73, 20
   * - after the ECO's first pass, routed and extracted
     - -0.834 ns, 50 endpoints
     - -0.402 ns, 15 endpoints
   * - after the ECO's second pass, routed and extracted
     - -0.448 ns, 26 endpoints
     - -0.009 ns, 1 endpoint (lane 0's FIR, ``partial_q[21]``)
   * - after the antenna rounds (64, 2 and 3 nets), extracted
     - not recorded
     - -0.020 ns, 2 endpoints; hold +0.037 ns at slow

Before the ECO's second pass the worst endpoints were no longer in the lane
loop. They were the recovery checks from the core reset synchronizer to
bank 3's collar registers (-0.376 ns) and the ``bist_mode_after`` register to
the collar write positions of banks 2 and 4 (-0.402 ns), both long nets to
the macro rows.

Clock trees after routing
-------------------------

``scripts/clock_tree_report.tcl`` on the ECO's routed database with its
extracted parasitics (``9_eco_slow.spef`` and ``9_eco_fast.spef``):

.. code-block:: text

   clock       sinks      count      min     mean      max       p1      p99     skew
   core_clk    registers  10024    3.863    4.126    4.563    3.922    4.488    0.700
   core_clk    macros        24    3.198    3.443    3.597        -        -    0.398
   FAIL skew_core_clk 0.700 ns over 10024 registers at slow, at most 0.40
   sample_clk  registers    117    1.211    1.500    1.610    1.211    1.610    0.399
   jtag_tck    registers     75    1.703    1.963    2.333    1.703    2.328    0.630

At fast the core registers spread by 0.361 ns and the check passes. The
earliest registers at slow are the front end's (3.863 ns) and the latest the
pilot collars' read registers (4.563 ns). The tree stage, with placement
estimates, read 0.329 ns at slow on the same run, so the routed wires of the
tree and the ECO's changes undo part of the balance.

Sign-off of the run
-------------------

The sign-off command on the layout of ``81c30e3`` gave:

.. code-block:: text

   SIGNOFF FAIL lipari_demod (not signed off): 25 passed; failed: crossings,
   clocks, record; open: slack, electrical; not applicable: frozen, rebuilt,
   levels, faults

Three checks failed on the configuration, not on the layout:

* ``crossings``: the entry of the sample FIFO's synchronizer named
  ``write_binary[2]``, the register that synthesis kept for the top bit of
  both the binary and the Gray write pointer in the second pass. This
  synthesis kept ``write_gray[2]`` instead, so the name matched no crossing.
  The entry now takes every ``write_`` register of the FIFO that crosses
  (``db2d743``); ``signoff run --only crossings`` on the same netlist then
  passed, 13 of 13 items.
* ``clocks``: every item passed, and only the pending row of the second pass
  failed, because nothing fails under it now. The row is removed.
* ``record``: the figures still were those of the second pass
  (``runs/signoff.csv``). They are recorded again from this layout.

With these corrections, ``signoff run signoff/lipari_demod.toml --record``
at ``db2d743`` on the same layout (1 h 7 min, 8 jobs) gave:

.. code-block:: text

   SIGNOFF OPEN lipari_demod (not signed off): 27 passed; open: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``.

At the tag ``v1.0`` itself (commit ``18e7113``, whose flow, RTL, constraints
and sign-off configuration equal ``db2d743``'s), the sign-off command ran
once more on the same layout, with 4 jobs while a CI run of 30 min shared the
machine:

.. code-block:: text

   SIGNOFF FAIL lipari_demod (not signed off): 27 passed; failed: rtl; open:
   slack, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` passed (22 of 22 figures within 2%). ``rtl`` failed: it paired
the registers of the final netlist with those of the RTL differently (197
RTL registers and 6 netlist registers without a partner, then 1,022 next
states different), took 4,179 s against 2,335 and 2,620 s in the two earlier
runs, and reported 6 items instead of 7. The netlist and the RTL are the
same as in those runs, where ``rtl`` passed 7 of 7. ``signoff run --only
rtl`` at ``v1.0`` with the machine otherwise idle then passed, 7 of 7 items
in 891 s (135 of 34,513 compare points rest on 20,000 random cycles rather
than a proof, as before). So the full sign-off of release 1.0 is SIGNOFF
OPEN when it runs alone, and the failure under load is listed as a weakness
of the sign-off run: ``make signoff`` should have the machine to itself.

Sign-off figures of this layout, the slow corner in func unless stated:

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - Release run
   * - setup at slow
     - -0.446 ns, 27 endpoints
     - -0.020 ns in func (``bist_mode_after`` to bank 1's collar
       ``write_sample[11]``), -0.011 ns in mbist (lane 0's FIR
       ``operand_second[17]`` to ``partial_q[21]``), 2 of 23,068 endpoints
   * - setup at typical and fast
     - +0.67 ns, +0.92 ns
     - +0.720 ns, +0.936 ns; shift and capture +1.930 ns at slow
   * - hold, all modes and corners
     - met
     - met, +0.010 ns at least (func, capture and mbist at fast)
   * - electrical
     - 70 SRAM pins over the slew limit, 9 ``A_DOUT`` pins over the
       capacitance limit
     - 19 core pins over the slew limit at slow (one net at 2.93 against
       2.51 ns, ``A_BIST_EN`` of banks 8 and 9 at 1.25 against 1.00 ns, 15
       SRAM data, address and write-enable pins up to 0.66 against 0.60 ns),
       one buffer at 309 fF against 300 fF, and four clock buffers at the
       roots of gated branches with a fanout of 16 against 8
   * - clocks
     - 9 TCK pins at 169 ps
     - passes: clock pin slew 59 ps at typical, port skew within its limits
       at every corner
   * - power, workload (slot-end peak)
     - 90.7 mW
     - 102.0 mW
   * - static IR drop, workload
     - 0.70%
     - 0.49% (VSS), 0.45% (VDD), limit 1.6%
   * - power and static IR drop, memory BIST (``make signoff-ir-mbist``)
     - 103.6 mW, 0.93%
     - 112.2 mW, 0.54% (VSS), 0.45% (VDD)
   * - DRC, LVS, antenna, routing
     - pass
     - pass: 0 DRC markers on 591 rules with density, LVS 25 of 25 items
       (470,235 instances, 78,183 nets), 0 antenna nets
   * - cell area, wire length
     - 1.321 mm2, 4.665 m
     - 1.384 mm2 (81,630 placed cells), 4.925 m
   * - bench, gate-level simulation, equivalence, RTL check
     - pass
     - pass: 17 of 17, 24 of 24, 6 of 6, 7 of 7 items
   * - coverage, mutants
     - 98.3% lines, 95.8% branches
     - 98.5% lines, 96.0% branches; 96.7% and 90.0% of the mutants

Own scripts of the run
----------------------

* ``make handoff``: 14 views listed in the manifest, none missing or empty.
* ``make scan-shift``: the final netlist flushed with the hand-off chain
  description, 16 chains of 633 to 634 flops, 10,140 flops measured and
  listed, 0 of 36 macro enable pins toggling while shifting, PASS; its
  self-test, a netlist with a cut chain, a moved flop and a toggling enable,
  fails as it must.
* ``make xcheck``: 4 passed, 0 failed.
* ``make check-layout``: every item passes: 1,222 hold buffers (1.47% of
  cell area), scan wire share 4.18% (206,041 of 4,925,156 um), port register
  spread at slow 0.008 ns (sample port), 0.009 ns (soft-bit port) and
  0.939 ns (JTAG), scan chains within 0.16%, pads on their sides, keep-out
  empty, utilization 53.82% placed.
* ``make clock-tree-report`` on the tree stage's database: all checks pass
  (core registers 0.329 ns at slow). On the routed database the core
  registers spread by 0.700 ns (below).
* ``make congestion-map``: ``runs/lipari_congestion.png`` is the global
  route map of this run; ``make layout-render`` drew this layout into
  ``runs/lipari_layout.png``, which now holds the picture of a later layout.

Left open
---------

* Setup at slow: -0.020 ns on two endpoints, a bank collar's write register
  fed by ``bist_mode_after`` and lane 0's FIR partial sum.
* Electrical: the slew of 19 core pins, mostly SRAM inputs that the antenna
  diodes of the ECO's last rounds pushed just over the limit, one buffer's
  capacitance, and the fanout of four clock tree roots.
* The routed core register skew is 0.700 ns at slow against 0.40 ns.
