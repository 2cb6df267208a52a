Clean rebuild of the current layout
===================================

The current layout's sign-off (``runs/post_route_trim.rst``, SIGNOFF PASS at
``1e22316``) came from build folders that kept the stages whose inputs had not
changed. This record rebuilds it from nothing: ``make signoff`` in a clone
with an empty build folder and the environment emptied as in CI (``env -i``
with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty
``HOME``). Thread counts are those of the Makefile: 8 for the tree, routing
and post-route stages, 4 for the others.

First run (stopped at the touch-up)
-----------------------------------

A clone of ``c7edce7`` (the same flow inputs as ``1e22316``) on the machine
that built the sign-off figures. Each stage's database was compared byte for
byte with the one of the build that gave those figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC, 2026-12-25)
     - Time
     - Output against the sign-off build
   * - synthesis
     - 02:01
     - 3 min
     - netlist and cell statistics identical
   * - floorplan, scan replacement, power grid
     - 02:02
     - 1 min
     - ``2_floorplan.odb``, ``3_scan.odb``, ``4_pdn.odb`` identical
   * - placement and mode checks
     - 02:16
     - 14 min
     - ``5_place.odb`` identical
   * - scan stitching
     - 02:17
     - 1.5 min
     - ``6_stitch.odb`` identical
   * - clock trees, setup and hold repair
     - 02:31
     - 13 min
     - ``7_hold.odb`` identical
   * - global route with repair and antennas
     - 02:53
     - 22 min
     - routing guides identical; the database differs in 84 bytes of its
       binary, with no effect on the next stage
   * - detailed route
     - 04:19
     - 86 min
     - ``9_route.odb`` identical, no router marker
   * - post-route ECO
     - 07:18
     - 2 h 59 min
     - ``9_eco.odb`` identical

The end of that session stopped the run at the start of the touch-up, and
the machine and its build folders were then replaced.

Second run
----------

On the replacement machine, whose build folders started empty, in a clone
that was started at ``cb759c5`` and, after the scan stitching, continued at
``de19322``. The commits between change no stage's inputs: ``de19322`` runs
the extraction and report steps of the post-route stages side by side (the
Makefile's recipes, which no stage key hashes), so a stage's databases are
the same and only its time changes. No earlier database was on this machine
to compare with, so the second run is compared with the first through its
figures, and through a second, independent build of the stages up to the
scan stitching in another folder (identical netlist and databases).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC, 2026-12-25)
     - Time
     - Figures against the first run and the sign-off build
   * - synthesis
     - 08:58
     - 1.5 min
     - netlist identical to the second build
   * - floorplan, scan replacement, power grid
     - 08:59
     - 0.5 min
     - identical to the second build
   * - placement and mode checks
     - 09:06
     - 6.5 min
     - ``5_place.odb`` identical to the second build
   * - scan stitching
     - 09:07
     - 1 min
     - ``6_stitch.odb`` identical to the second build
   * - clock trees, setup and hold repair
     - 09:14
     - 7 min
     - 780 hold buffers; core register skew 0.329 ns on placement
       estimates, as in ``runs/clock_route_layers.rst``
   * - global route with repair and antennas
     - 09:28
     - 14.5 min
     - setup -0.889 ns, as in ``runs/clock_route_layers.rst``
   * - detailed route
     - 10:19
     - 50 min
     - antenna rounds of 28, 4 and 0 nets; extracted core register skew
       0.731 ns (3.851 to 4.581 ns), as in ``runs/clock_route_layers.rst``
   * - post-route ECO
     - 11:58
     - 1 h 40 min
     - pass 2 at slow: setup -0.009 ns on 1 endpoint, hold +0.055 ns
   * - post-route touch-up
     - 12:45
     - 46 min
     - setup at slow -0.020 ns on 3 endpoints in func and -0.014 ns on 1 in
       mbist, as the trim record starts from (``runs/post_route_trim.rst``);
       typical +0.720 ns, fast +0.936 ns
   * - trim, first pass
     - 13:12
     - 27 min
     - setup at slow -0.014 ns on 1 endpoint in func and mbist, hold +0.047
       (slow), +0.050 (typical), +0.032 ns (fast), as in
       ``runs/post_route_trim.rst``
   * - trim, second pass
     - 13:31
     - 19 min
     - setup at slow -0.014 ns on 1 endpoint, as in
       ``runs/post_route_trim.rst``
   * - skew stage
     - 13:44
     - 13 min
     - setup at slow +0.013 ns in func and mbist, hold +0.047 (slow), +0.050
       (typical), +0.032 ns (fast); typical +0.720 ns, fast +0.936 ns, as
       in ``runs/post_route_trim.rst``
   * - finish and GDS
     - 13:47
     - 3 min
     -
   * - sign-off and own scripts (the batch)
     - 14:22
     - 35 min
     - SIGNOFF PASS, 30 passed; the own scripts as before: routed skew 0.711
       ns (FAIL, pending), scan shift PASS (176 s), hand-off 14 views,
       ``xcheck`` 4 of 4, ``check-layout`` PASS; IR 0.49% at 102.1 mW and
       0.54% at 112.2 mW; the layout picture is the same file, byte for byte

Checksums of the second run's databases (MD5), for a later rebuild to compare
with:

.. code-block:: text

   135a529a3b7c0cc7d47c6d522654e3db  synth/1_synth.v
   55d9e5ea9a1b6d925c1ada13323401f5  2_floorplan.odb
   40fc7bb4cec92eda5a25b576c2da1a5a  3_scan.odb
   d2bafe7aba385b0076b5ca96ee623a5e  4_pdn.odb
   056a094de5632f2463a1f922afcccad4  5_place.odb
   7a40c71a5b0561a592a1be446a586376  6_stitch.odb
   a906dd4e16a24fdc5700f29aa4ff46a2  7_hold.odb
   45f85fba97d21bc01ce126dfe360d6d3  8_groute.guide
   b7bd2693322aa3731d821b8f0e626716  9_route.odb
   71ec00dae2845daf5ad7ac657c2cc901  9_eco.odb
   b1cbf8ff7a8caa347cc6f970a7724150  9_touchup.odb
   faf9678375572e1605c49b68d0aa9675  9_trim.odb
   7d035bc26d680471dbcb0b3da334f3c1  9_trim2.odb
   c6b6bb47d36a3c28feb5272c7e428ab6  9_skew.odb
   c6b6bb47d36a3c28feb5272c7e428ab6  final/final.odb

Verdict
-------

The second run's ``make signoff`` took 5 h 25 min from synthesis to the end of
the batch (the first stages at ``cb759c5``, from the tree on at ``de19322``).
Its sign-off line, from the clone's own checkout, where the locked limits are
compared as well:

.. code-block:: text

   SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   figures: ... setup_slack_ns=0.012888 hold_slack_ns=0.031729 power_mw=102.12
   wire_length_um=4.944e+06 cell_area_um2=1.3869e+06 ...

``make signoff`` exits with an error because one of its own scripts fails:
``make clock-tree-report-routed`` on the core register skew, 0.711 ns
(3.856 to 4.567 ns) against 0.40 ns at slow, the item that stays in
``signoff/pending``. Every other own script passes. Every figure of the run
equals the one that the README gave for ``1e22316``, the tree and route
figures equal those of ``runs/clock_route_layers.rst`` and the stage figures
those of ``runs/post_route_trim.rst``.
