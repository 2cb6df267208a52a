Release 1.1 run
===============

Release 1.1 is the layout of the clean rebuild (``runs/clean_rebuild.rst``)
with the antenna stage after the skew stage (``runs/antenna_stage.rst``), the
post-route procedures in one script and the strict antenna reading in the
sign-off batch. This record gives the release run: ``make signoff`` in a
clone with an empty build folder and the environment emptied as in CI
(``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an
empty ``HOME``), tree, routing and post-route stages on 8 threads, the
others on 4.

Commits and machine
-------------------

The run started at 16:11 UTC on 2026-12-25 from a clean clone of ``f829a21``
and built every stage through the skew stage (20:24). During those stages
the machine was not the run's alone: trials of the antenna stage ran beside
it. The run was then stopped before its antenna stage, because the stage had
taken its electrical repair and second diode since ``f829a21``
(``66d6891``, ``bf0b0db``). The clone was brought to ``10f5770``, whose stage
keys from synthesis through the skew stage equal those of ``f829a21``, so
``make signoff`` kept those stages and went on from the antenna stage
(20:40), with the machine to itself from there to the end of the batch
(22:02).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
     - Commit
   * - synthesis
     - 16:12
     - 1.3 min
     - ``f829a21``
   * - floorplan, scan replacement, power grid
     - 16:13
     - 0.4 min
     - ``f829a21``
   * - placement and mode checks
     - 16:19
     - 6 min
     - ``f829a21``
   * - scan stitching
     - 16:20
     - 0.8 min
     - ``f829a21``
   * - clock trees, setup and hold repair
     - 16:27
     - 7 min
     - ``f829a21``
   * - global route with repair and antennas
     - 16:42
     - 15 min
     - ``f829a21``
   * - detailed route
     - 17:29
     - 47 min
     - ``f829a21``
   * - post-route ECO
     - 18:49
     - 1 h 19 min
     - ``f829a21``
   * - touch-up
     - 19:30
     - 41 min
     - ``f829a21``
   * - trim, first and second pass
     - 20:13
     - 25 min, 18 min
     - ``f829a21``
   * - skew stage
     - 20:24
     - 11 min
     - ``f829a21``
   * - antenna stage
     - 21:19
     - 38 min
     - ``10f5770``
   * - finish and GDS
     - 21:21
     - 2 min
     - ``10f5770``
   * - sign-off and own scripts (the batch)
     - 22:02
     - 41 min
     - ``10f5770``

Stage databases
---------------

MD5 of each stage's output against the clean rebuild's record
(``runs/clean_rebuild.rst``):

.. code-block:: text

   135a529a3b7c0cc7d47c6d522654e3db  synth/1_synth.v     equal
   55d9e5ea9a1b6d925c1ada13323401f5  2_floorplan.odb     equal
   40fc7bb4cec92eda5a25b576c2da1a5a  3_scan.odb          equal
   d2bafe7aba385b0076b5ca96ee623a5e  4_pdn.odb           equal
   056a094de5632f2463a1f922afcccad4  5_place.odb         equal
   7a40c71a5b0561a592a1be446a586376  6_stitch.odb        equal
   a906dd4e16a24fdc5700f29aa4ff46a2  7_hold.odb          equal
   45f85fba97d21bc01ce126dfe360d6d3  8_groute.guide      equal
   b7bd2693322aa3731d821b8f0e626716  9_route.odb         equal
   71ec00dae2845daf5ad7ac657c2cc901  9_eco.odb           equal
   b1cbf8ff7a8caa347cc6f970a7724150  9_touchup.odb       equal
   faf9678375572e1605c49b68d0aa9675  9_trim.odb          equal
   7d035bc26d680471dbcb0b3da334f3c1  9_trim2.odb         equal
   c6b6bb47d36a3c28feb5272c7e428ab6  9_skew.odb          equal
   deb4aa49bb8da9ccd042c42a51feb39f  9_antenna.odb       new stage
   deb4aa49bb8da9ccd042c42a51feb39f  final/final.odb     (the antenna stage's)
   95f99d77bce3ef1210ec54086859c4f2  final/final.gds     new

Every stage through the skew stage equals the clean rebuild's, so the shared
post-route script, the reordered tree stage and the trial scripts' removal
leave the layout unchanged. The antenna stage's database equals that of its
fourth trial in ``runs/antenna_stage.rst`` (run at ``bf0b0db`` from the clean
rebuild's skew-stage database), byte for byte, so that record's step figures
(nets changed, diodes moved and added, buffers, reroutes) are this run's.

Antenna stage
-------------

From ``build/flow/logs/9_antenna_*.log`` of this run:

* before: 49 gates break rule 2 of the stage; the SRAM inputs have diffusion
  joined at Metal2, Metal3, Metal4 and Metal5 for 532, 1,749, 764 and 107
  inputs;
* diodes: 1,545 SRAM input nets, 2,226 diodes moved under their pins and
  568 added; 45 standard-cell gates given a diode; 1,584 nets rerouted;
* after: 0 gates break rule 2; the SRAM inputs have diffusion joined at
  Metal2, Metal3, Metal4 and Metal5 for 2,841, 260, 46 and 5 inputs. The 311
  joined above Metal2 trace at 61.3 or less, so rule 1 is not met for them
  (listed in ``runs/antenna_stage.rst``);
* the stage's own reports with the extraction: setup at slow +0.013 ns in
  func and mbist, hold +0.049 ns (slow), +0.062 ns (typical), +0.047 ns
  (fast).

Sign-off
--------

The batch ran the full sign-off in the clone at ``/var/cache``, where the
sign-off command found no locked limits to compare (``lock`` not
applicable). It printed:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL lipari_demod (not signed off): 28 passed; failed: record;
   not applicable: lock, frozen, rebuilt, levels, faults

``record`` failed on one figure: ``excepted_endpoints`` 19,492 against the
19,480 recorded in ``runs/signoff.csv``, which must match exactly. The 12
are three antenna diodes that the stage added on the ``rst_n`` tree
(``antenna_gate_3``, ``antenna_gate_4``, ``antenna_gate_5``): the timer ends
paths at a diode's input, so the reset exceptions of
``flow/sdc/resets.sdc`` (``set_max_delay`` and ``set_false_path -hold``
from ``rst_n``) cover three more path ends in each of the four modes (4,715
to 4,718 from ``rst_n``, found with ``find_timing_paths`` from the port on
both final databases). The exceptions themselves are unchanged. Every other
item of ``record`` passed, and every other check passed.

The figures were then recorded from this layout: ``signoff run
signoff/lipari_demod.toml -j 8 --record`` in a clone of ``10f5770`` where
the sign-off command compares the locked limits, with the release run's build
folder (22:11 to 22:39, 8 jobs, the machine to itself). It printed:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lipari_demod: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   figures: ... setup_slack_ns=0.012981 hold_slack_ns=0.047077 power_mw=102.07
   wire_length_um=4.9139e+06 cell_area_um2=1.3923e+06 excepted_endpoints=19492 ...

and wrote ``runs/signoff.csv``, which the release commit holds. ``lock``
passed (the locked limits equal the project's copy), and every check that
the batch had run gave the same result.

Sign-off at the release commit
------------------------------

The release commit is ``08764af`` (tag ``v1.1``): the figures above, the
recorded ``runs/signoff.csv`` and these documents, with the flow, RTL,
constraints and sign-off configuration of ``10f5770``. ``make signoff`` ran
there in a fresh clone where the sign-off command compares the locked
limits, with the release run's build folder and the environment emptied,
from 22:40 to 23:19 with the machine to itself. Every stage key equals the
release run's, so it rebuilt no stage (``make gds``: nothing to be done) and
ran the batch again on the same databases. The build folder was therefore not
empty for this run; the databases it judged are those of the release run
above, whose GDS has the same checksum. It printed:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   figures: ... setup_slack_ns=0.012981 hold_slack_ns=0.047077 power_mw=102.07
   wire_length_um=4.9139e+06 cell_area_um2=1.3923e+06 ...

The own scripts gave the same results as in the batch below:
``STRICT_ANTENNA PASS: 0 markers`` (39.4 min at 8 threads), ``HANDOFF
PASS``, ``SCAN_SHIFT PASS`` (112 s), ``xcheck`` 4 of 4, ``check-layout`` all
passed, the memory BIST IR case 0.54% at 112.2 mW, and
``clock-tree-report-routed`` failing at 0.700 ns, so ``make signoff`` exited
with status 2. The layout picture it drew is the same file, byte for byte.

Own scripts
-----------

All from the batch of 21:21 to 22:02:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make strict-antenna``
     - ``STRICT_ANTENNA PASS: 0 markers``, 40.4 min at 8 threads (36
       markers on 4 gates on the clean rebuild's GDS)
   * - ``make handoff``
     - ``HANDOFF PASS: 14 views``, each corner's timing view written in a
       run of its own
   * - ``make scan-shift``
     - ``SCAN_SHIFT PASS`` in 120 s: 16 chains of 633 to 634 flops flushed
       on the final netlist, the self-test's broken chains caught
   * - ``make xcheck``
     - 4 of 4 passed
   * - ``make check-layout``
     - all passed: 1,295 hold buffers, 1.54% of the cell area; scan wire
       share 4.12% (202,600 of 4,913,912 um); port register skew at slow
       0.009 ns (sample), 0.009 ns (soft-bit), 0.932 ns (JTAG); 16 chains
       of 633 to 634 flops; utilization 53.82% placed
   * - ``make clock-tree-report``
     - core register skew 0.329 ns at slow on the tree stage's placement
       estimates (passes)
   * - ``make clock-tree-report-routed``
     - **fails**: core register skew 0.700 ns at slow (3.855 to 4.555 ns)
       against 0.40 ns, on the antenna stage's database with its extraction;
       0.345 ns at fast. The item stays in ``signoff/pending``
   * - ``make signoff-ir-mbist``
     - ``ir`` and ``power`` pass: 0.54% at 112.2 mW
   * - ``make congestion-map``, ``make layout-render``
     - written; the layout picture ``runs/lipari_layout.png`` is this
       run's. The congestion map equals the committed one byte for byte

``make signoff`` therefore ends with an error while the routed skew misses
its target, as in the clean rebuild.

Figures
-------

Sign-off figures of the three layouts, the slow corner in func unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``81c30e3``)
     - Clean rebuild (``de19322``)
     - Release 1.1
   * - verdict
     - SIGNOFF OPEN, 27 passed (setup, electrical)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup at slow
     - -0.020 ns
     - +0.012888 ns
     - +0.012981 ns
   * - setup at typical, fast; shift and capture at slow
     - +0.720, +0.936 ns; +1.930 ns
     - +0.720, +0.936 ns; +2.140 ns
     - +0.720, +0.936 ns; +2.136 ns
   * - hold, worst of all modes and corners
     - +0.010 ns
     - +0.031729 ns (fast)
     - +0.047077 ns (fast)
   * - electrical
     - 19 slew pins, 1 capacitance, 4 fanout items
     - 37 of 37
     - 37 of 37
   * - standard cells, area
     - not compared
     - 81,836, 1,386,929 um2
     - 82,585, 1,392,283 um2
   * - routed utilization
     - not compared
     - 57.60%
     - 57.70%
   * - wire length, vias
     - not compared
     - 4.944 m, 563,588
     - 4.914 m, 561,604
   * - power (slot-end peak, typical)
     - 102.0 mW
     - 102.12 mW
     - 102.07 mW
   * - static IR drop, slot-end peak and memory BIST
     - 0.49%, 0.54%
     - 0.49%, 0.54%
     - 0.49%, 0.54%
   * - routed core register skew at slow
     - 0.700 ns
     - 0.711 ns
     - 0.700 ns
   * - strict antenna reading
     - not run
     - 36 markers on 4 gates
     - 0 markers
   * - excepted path ends
     - 19,480
     - 19,480
     - 19,492

The antenna stage costs 749 cells (diodes, SRAM input buffers, hold
buffers), 5,354 um2 and 0.1 point of utilization. The routed wire is 30 mm
shorter; the SRAM input diodes now lie under their pins rather than about 50
um away, but the change was not broken down by net. Setup at slow is
unchanged at +0.013 ns, and hold at fast improves from +0.032 to +0.047 ns,
since the stage repairs hold at every corner with the diodes' load in place.
The routed skew reads 0.700 ns against the clean rebuild's 0.711. The stage
changed some clock nets (a diode at the tree buffer ``clock_balance_365``
among them), and the cause of the 0.011 ns was not traced. It still misses
the 0.40 ns of the specification.

What the run did not do
-----------------------

* The stages through the skew stage ran at ``f829a21`` on a loaded machine,
  and the antenna stage onward at ``10f5770``; no single commit ran from
  synthesis to the batch. Their stage keys are equal, which the equal
  checksums above confirm for every database the two commits share.
* The kit's extra DRC rules were not run on the release GDS (as in release
  1.0 and the clean rebuild).
* LVS, DRC and IR on the antenna stage's layout were first run by this
  batch; they pass.
