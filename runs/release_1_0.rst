Release 1.0 run
===============

The release run is ``make signoff`` in a clean checkout of commit
``81c30e3``, with the locked limits. The target rebuilds the layout from
synthesis to the GDS with seal ring and fill, then runs the hand-off views,
the full sign-off, the memory BIST IR case and the project's own scripts side
by side. This record was written after the ECO and its antenna rounds, about
five and a quarter hours in (tree, routing and ECO on 8 threads, the
other stages on 4), so the GDS and the sign-off are still to come and the
figures here are the flow's own.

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

Left open
---------

* The GDS was written with seal ring and fill (175 MB) and rendered for the
  README. The hand-off views, the sign-off command, the IR cases and the scan
  shift simulation of this run had not finished when the record was written.
* ``scripts/check_layout.tcl`` on the final database, run beside the
  target's own batch, passed its first items: 1,222 hold buffers (1.47% of
  cell area), scan wire share 4.18% (206,041 of 4,925,156 um), port register
  spread at slow 0.008 ns (sample), 0.009 ns (soft-bit) and 0.939 ns (JTAG).
  Its remaining items had not finished.
* Setup at slow reads -0.020 ns on two endpoints with the flow's extraction
  after the antenna rounds: ``bist_mode_after`` to bank 1's collar
  ``write_sample[11]`` and lane 0's FIR (``operand_second[17]`` to
  ``partial_q[21]``, -0.011 ns). After the ECO's second route it read
  -0.009 ns on the FIR endpoint alone.
  Before the ECO's second pass the worst endpoints were the recovery checks
  from the core reset synchronizer to bank 3's collar registers and
  ``bist_mode_after`` to the collar write positions of banks 2 and 4, which
  the second pass repaired.
* The routed core register skew is 0.700 ns at slow against 0.40 ns.
