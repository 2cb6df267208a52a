Status
======

The current layout of Lipari-DEMOD is release 1.3: release 1.2's design
(the layout of the repaired RTL, ``runs/repair_layout.rst``, third run) with
the core ring's TopMetal2 sides 5.0 um apart, laid out again from synthesis
(``runs/topmetal2_rings.rst``). The sign-off command passes it and its GDS
meets the kit's TopMetal2 rule TM2.bR, which release 1.2's GDS breaks twice
(below); the project's own routed skew target is missed. Release 1.1
(``runs/release_1_1.rst``) keeps five faults that release 1.2 mends.

Closed
------

These parts of the project are complete:

* the specification and the interface, and the bit-exact reference model
* the full RTL at ``LANES`` = 2, frozen at ``44f9bb8``. The specification
  (RTL freeze) lists the changes since, with their reasons.
* the top-level bench with its runs, and the memory BIST fault run
* synthesis that keeps every RTL register under its name
* the floorplan with pad ring, macro stacks and keep-out. The specification
  (Pads and floorplan) derives the die area of 10.145 mm2 from the 53%
  outline.
* the power grid, with every supply pad feeding the core grid
* scan flip-flop replacement, placement and scan chain stitching
* clock trees balanced through the clock gates, and repair after the tree and
  at global route
* global and detailed routing with antenna repair
* the post-route ECO, the touch-up (clock roots within the fanout limit), the
  trim (slew, capacitance and fanout met in every mode and corner, with a
  third pass judged in capture, where the scan enable switches) and the
  skew stage (setup at the slow corner met with named clock skews, so
  sign-off ``slack`` passes), described in ``runs/post_route_history.rst``
* fill cells (the larger ones first, for the Activ density beside the empty
  keep-out), and the GDS with seal ring and metal fill
* the hand-off views with the scan chain description and a manifest
* the scan shift simulation of the final netlist with the chain description
* the congestion map and the layout render
* release 1.0 with its sign-off (``runs/release_1_0.rst``), ``make
  signoff`` from a clean checkout with SIGNOFF PASS
  (``runs/clean_rebuild.rst``), release 1.1 (``runs/release_1_1.rst``), and
  release 1.2 with the five repairs (``runs/repair_layout.rst``), and
  release 1.3 with the TopMetal2 rings 5.0 um apart
  (``runs/topmetal2_rings.rst``)
* the antenna stage and the strict antenna reading: 0 markers on the
  release 1.3 and 1.2 GDS, 0 on the release 1.1 GDS
  (``runs/antenna_stage.rst``)
* the TopMetal2 space beside wide lines (TM2.bR): 0 markers on the release
  1.3 GDS (``runs/topmetal2_rings.rst``)

Open items
----------

The items below are open on the current layout, in the design or in its
tests, but for the first: a known issue of release 1.2 that release 1.3
closes.

TopMetal2 ring spacing (TM2.bR) in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Known issue ``lipari_demod:drc:rule/TM2.bR``, closed in release 1.3. The
kit's design rules (5.25) ask 5.0 um beside a TopMetal2 line wider than
5.0 um over a parallel run of more than 50 um. In release 1.2 the 10 um VDD
and VSS rings on TopMetal2 are 4.0 um apart along the south and north sides,
which breaks the rule twice, at (1694.40, 422.26) and (1694.40, 2571.50).
Releases 1.0 and 1.1 have the same ring settings and core outline, so the
same gaps; ``make topmetal2`` has not been run on their GDS. The sign-off
command's ``drc`` does not check the rule, and the kit's own table for it
reports nothing even on two 10 um lines 4.0 um apart
(``runs/topmetal2_rings.rst``), so the project checks it with its own deck
(``make topmetal2`` on the final GDS, ``make topmetal2-grid`` on the power
grid stage).

Release 1.3 keeps 4.0 um between the TopMetal1 rings and 5.0 um between the
TopMetal2 rings. ``make topmetal2-grid`` finds the two markers on the grid
stage of release 1.2 and none on that of release 1.3, and ``make topmetal2``
finds 0 markers on the release 1.3 GDS.

Routed core register skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Clock trees) limits the core register skew at slow to
0.40 ns. The tree stage reads 0.329 ns with placement estimates, but after
routing the core registers spread over 0.781 ns at slow (3.873 to 4.653 ns in
releases 1.2 and 1.3; 0.700 ns in release 1.1). ``make clock-tree-report-routed`` fails on this figure,
and the item stays in ``signoff/pending`` with its best figure and its cause.
Setup and hold are computed with the routed clock and pass at every corner,
so the skew costs no timing that sign-off sees.

Five attempts have missed the target. None was adopted.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Record
   * - balance of the tree stage through the clock gates
     - 0.329 ns with placement estimates, 0.711 ns routed. The
       estimates' error spreads 0.34 to 0.38 ns from register to register,
       whatever the clock wire values (``runs/post_route_trim.rst``).
     - ``runs/clock_tree_balance.rst``
   * - balance step on the routed tree that added and removed tree cells,
       judged by placement estimates (``flow/rebalance.tcl`` at ``0262aba``)
     - setup and hold worse
     - ``runs/post_route_touchup.rst``
   * - master swaps on the routed tree, judged on the extraction
       (``flow/clock_swap.tcl`` at ``1e22316``)
     - 0.451 ns judged, 0.613 ns routed, with hold at fast at -0.116 ns on
       21 endpoints. The rerouted long clock nets took other routes, with up
       to 0.14 ns of other wire delay.
     - ``runs/routed_clock_balance.rst``
   * - clock nets confined to Metal4 and Metal5, with the tree built on
       their wire values
     - better with the estimates and at global route (0.600 ns against
       0.783 ns), worse once routed (0.994 ns against the flow's 0.731 ns
       before the ECO). The long tree nets and the pad's clock net took longer
       routes on the two layers that also carry the grid.
     - ``runs/clock_route_layers.rst``
   * - a bound of 250 um on the tree's net length, by repeaters that the tree
       stage inserts before its balance (``flow/clock_bound.tcl`` at
       ``b1e51b4``)
     - clock nets over 1 mm fell from 12 to 1, and the skew on the global
       route's guides from 0.760 to 0.564 ns. Routed, the skew was 0.785 ns
       against the flow's 0.731 ns at the same stage, because a hop across a
       macro row stays wherever a repeater cuts it, and the bound added
       0.57 ns of latency.
     - ``runs/clock_net_bound.rst``

The latest registers' clock paths pass tree nets of 1.4 to 2 mm at the
gated-branch level. Two approaches remain: a tree whose clusters take the
macro rows as boundaries, or a balance loop with routing and extraction
inside it.

Antenna protection above Metal2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strict antenna reading (``make strict-antenna``, the kit's deck without
credit for diffusion that only a higher metal joins) found 4 gates over the
ratio of 200 on the clean rebuild's GDS (``runs/strict_antenna.rst``), and
finds 0 markers on the release 1.1 GDS and 0 markers on the release 1.2
and 1.3 GDS after the antenna stage (``runs/antenna_stage.rst``,
``runs/repair_layout.rst``, ``runs/topmetal2_rings.rst``). The stage's first
rule, that every SRAM input has its diode or driver joined at Metal2, is not
met in releases 1.2 and 1.3 for
302 of the 3,152 SRAM inputs (joined at Metal3 for 240, Metal4 for 60, Metal5 for 2; 311 in release 1.1).
They trace at 47.8 or less against 200. Their diodes stack
in rows further from dense pins or sit a site aside, and the router joined
them higher.

Setup margin
~~~~~~~~~~~~

The worst setup at slow is +0.034 ns in releases 1.2 and 1.3, on lane 0's phase loop, ``factor_i[1]`` to ``error_i[8]``
(+0.013 ns in release 1.1). The margin
above the specified 0.26 ns setup uncertainty and 5% OCV is thin.

Signal layers
~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5 only. With TopMetal1 open to signals,
the router left 140 markers over the banks after 15 passes
(``runs/route_first.rst``), and at global route the north read bus got worse
(design review, finding R3).

Extra DRC rules
~~~~~~~~~~~~~~~

The kit's extra DRC rules are left out of the sign-off configuration, as is
usual for a release of this size, because one of their decks ran four hours
on this die. They were run in full once, on the first pass's GDS, and found
only the slit rule on the 60 um pad straps, which are now split into fingers
under 30 um. They have not been run on the release GDS.

Lane loop retiming
~~~~~~~~~~~~~~~~~~

A trial retimed the lane loop's multiplier, with Booth digits in the factor
registers and an explicit carry-save tree. It took the loop's endpoints off
the worst list at global route, but the chip's worst slack stayed at
-0.91 ns on lane 1's FIR (``runs/lane_loop_retiming.rst``). Its equivalence
proof against the current loop is undecided, and it is not in the release.

Memory BIST fault run
~~~~~~~~~~~~~~~~~~~~~

The memory BIST fault run checks ``done`` against the fail bits only as often
as the TAP polls, every 46 to 115 core cycles. A ``done`` that comes a few
cycles early is therefore not caught there. The test unit's bench checks that
ordering.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive with no test, because no behaviour that the
specification states can show them:

* a redundant term in the first-strobe logic (``slot_control.sv:52``)
* a fetch flag that is rewritten before it is read (``lane_fetch.sv:162``)
* the output queue's reservation limit, which only reorders words of two
  lanes (``output_unit.sv:91``); the output unit's bench at three lanes
  shows the limit's rate, but the sign-off's mutants run on the top-level
  bench at two lanes

A fourth survivor of an earlier draw, a collar read flag without reset whose
read data no reader takes, still has no test.

Detector
~~~~~~~~

The detector's hard-limited metric saturates at 64 and takes the earlier of
two equal offsets, so a burst can be synchronized one sample early. This
happened on 5 of the 43 bursts of the bench cases. The lanes still converge,
but the amplitude estimate halves, and one 8PSK burst of the ``mixed`` case
has 5 bit errors in the model.

With ``SYNC_MIN`` at its reset value of 52, about 0.1% of noise-only units are
still taken as bursts (front end self test). The integration notes (Soft-bit
receiver) give what a receiver must do about both behaviours.

Scan test
~~~~~~~~~

Scan shift is simulated without delays, so scan timing rests on the shift and
capture sign-off modes. In capture cycles the macros act as in function. The
tester must hold ``jtag_trst_n`` high in test mode, because it also clears
the MBIST start synchronizer, three of whose flops sit in a chain. After a
scan test, ``A_BIST_EN`` takes the ``bist_mode`` value that the test left
until ``rst_n`` is pulsed, as the test procedure does.

Soft-bit output gate
~~~~~~~~~~~~~~~~~~~~

The soft-bit outputs are gated low in test mode in the RTL and are also
selected by the stitched scan-out mux, which makes the RTL gate redundant in
the layout. The gate is left in, because it changes nothing in either mode.

Sign-off under load
~~~~~~~~~~~~~~~~~~~

At the tag ``v1.0``, the full sign-off run beside a CI run failed ``rtl``
once. It paired the registers differently and took twice as long. The same
check alone at the tag, on an idle machine, passed 7 of 7 items, as it did in
both runs before (``runs/release_1_0.rst``). You should give ``make signoff``
the machine to itself.

Addressed for release 1.1
-------------------------

Three weaknesses of the flow's scripts are fixed since ``d680808``, with the
layout unchanged:

* The post-route procedures are one script, ``flow/post_route.tcl``, which
  the ECO, touch-up, trim, skew and antenna stages source. The trim no longer
  reads the touch-up's text for its procedures, and the SRAM input, slow-net
  and wire removal loops are shared procedures. The ECO and the touch-up keep
  their whole-cell reroute (``changed_cell_nets``), because changing it would
  change the layout; the trim, the skew stage and the antenna stage reroute
  pin by pin (``changed_pin_nets``).
* The tree stage (``flow/cts.tcl``) defines its lift and delay procedures
  before the first call that can reach them.
* ``flow/`` holds only what the flow runs. The trial scripts are cited in
  their records at the commit where they ran: ``flow/rebalance.tcl`` at
  ``0262aba``, ``flow/clock_swap.tcl`` at ``1e22316`` and
  ``flow/clock_bound.tcl`` at ``b1e51b4``.

Single stages rerun with the new scripts from the clean rebuild's inputs gave
databases identical to the clean rebuild's: the tree stage, the touch-up, the
trim, the trim's second pass and the skew stage. The ECO stage was not rerun
alone. The release run's databases, built with these scripts from an empty
build folder, equal the clean rebuild's from synthesis through the skew stage.
