Layout of the repaired RTL
==========================

Release 1.1 was laid out from RTL and constraints with five faults: a fifth
ended slot lost its status record, the fourth of four slots that start while
the front end finishes the oldest took the settings of the slot before it, a
third lane could not keep one symbol every four cycles, the scan enable was
timed in no mode, and fill lay inside the keep-out. The repairs change the
netlist, so the chip is laid out again from synthesis. This record gives the
runs, and the trials on the first run's routed database that decided the
keep-out repair. The first two runs were made before the settings repair;
the third run lays out all five, and its layout is release 1.2.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Repair
     - Test that failed before and passes after
   * - lost status record
     - ``slot_control`` pushed the ended slot's record into the four-entry
       status queue with the queue's full flag unconnected, and the queue
       drops a push while full
     - a strobe is taken only while the queue has room, and is otherwise
       ignored and counted in status word 2 (interface, Slots and strobes);
       the reference model keeps the same rule
     - bench run ``lead``: 10,118 mismatches before (slot 5 status word 0:
       expected 0005, seen 0006), pass after
   * - shared settings
     - ``slot_control`` kept settings records in a two-entry queue and one
       holding stage, which loaded only while no other record waited, so
       with the record in the front end four places served the five slots
       that the status rule lets be unfinished there
     - the queue is three entries deep, a place for each of the five
       (interface, Slots and strobes); the reference model states the rule
     - bench run ``lead``, four slots that start behind a full 16QAM slot:
       slot 17's five bursts missing before (demodulated with slot 16's
       settings, every unit off), pass after; input unit bench, four strobes
       while the front end takes no record: the fourth record carried the
       third one's plan before, its own after
   * - three-lane rate
     - at ``LANES`` = 3, the reservations of the symbols in the demapper
       filled the four-entry word queue's limit at a lane's turn
     - the queue is eight entries deep at three lanes, four at two
     - output unit bench at three lanes: 4.36 cycles a symbol before, 4.00
       after
   * - untimed scan enable
     - both scan modes held ``sample_valid`` by case analysis, and the
       functional modes hold ``test_mode`` low
     - capture leaves ``sample_valid`` free at its 0 to 16 ns budget, and the
       tree stage's hold repair in capture fixes the enable's hold
     - ``scripts/check_scan_enable.tcl``: 10,265 of 10,265 pins untimed
       before, all timed after (stitched database)
   * - fill in the keep-out
     - ``flow/gds.py`` filled bands inside the keep-out where a density
       window missed the kit's minimum by its own estimate, and the fill
       cells at the row ends draw NWell and pSD 0.24 um past their outline
     - no fill inside the keep-out, a larger Metal2 fill square, and the
       finish stage takes out the fill cells within 0.4 um of the keep-out
     - ``scripts/check_keepout_gds.py``: Metal2 fill (224 shapes) before,
       and NWell and pSD of 133 fill cells with the new fill alone; pass
       with both (routed database of this run)

At ``LANES`` = 2 the output unit is unchanged. The strobe rule takes the
synthesized netlist from 113,412 to 113,436 cells, and the third settings
entry to 114,104 cells (1,478,874 um2 against 1,473,930 um2).

The five-place bound rests on the order in which a slot finishes: the front
end releases a slot's record when the slot's marker leaves it, and the
slot's status words leave only after its last soft-bit word. A copy of the
RTL that reports the most records ever waiting for the holding stage ran the
twelve bench runs at ``1f1df97``: at most one record waited, in every run.

Run
---

``make antenna`` in a clone of ``5b4ebd8`` (the RTL and capture constraint
repairs) under ``/var/cache``, with the environment emptied as in CI, tree,
routing and post-route stages on 8 threads and the others on 4. The keep-out
repair came later (``bdc9604``) and changes only the finish stage and the
GDS stream, so the stage keys through the antenna stage are those of the
present flow. CI rehearsals and the trials below ran beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC, 2026-12-26)
     - Time
     - Figures
   * - synthesis
     - 12:25
     - 2.5 min
     - 113,436 cells
   * - floorplan, scan replacement, power grid
     - 12:26
     - 0.6 min
     -
   * - placement and mode checks
     - 12:42
     - 16 min
     -
   * - scan stitching
     - 12:44
     - 2 min
     - 16 chains of 633 to 634 flops, 2 lockup latches
   * - clock trees, setup and hold repair
     - 12:59
     - 15 min
     - registers 4.218 to 4.530 ns (0.312 ns) on placement estimates;
       setup at slow -0.229 ns after repair; hold buffers 13 (func), 157
       (shift), 20 (capture)
   * - global route with repair and antennas
     - 13:24
     - 25 min
     - no overflow; setup at slow -0.951 ns after repair (-1.697 ns before)
   * - detailed route
     - 14:51
     - 87 min
     - 0 router markers; antenna rounds of 25, 2 and 0 nets; extracted setup
       at slow -1.563 ns (93 endpoints, TNS -29.0 ns), as the ECO first read
       it
   * - post-route ECO
     - 17:31
     - 2 h 40 min
     - two passes, then antenna rounds of 89, 6 and 1 nets; setup at slow
       -0.970 ns on 57 endpoints (TNS -25.6 ns), typical +0.717 ns, fast
       +0.951 ns; hold +0.046 ns (slow), +0.055 ns (typical), +0.036 ns
       (fast); 31 slew, 29 capacitance and 20 fanout items left for the
       touch-up and trim

Scan enable on the routed database
----------------------------------

The hold repair in capture at the tree stage found 5,096 endpoints at
-1.183 ns at fast and fixed them with 20 buffers. Three of them
(``sg13g2_dlygate4sd3_1``) sit between the ``sample_valid`` pad and the gate
that makes the scan enable, so the delay is taken once for the whole tree and
the functional path from the pad does not see it. ``check_scan_enable.tcl``
on ``9_route.odb`` with the stage's extraction:

.. code-block:: text

   PASS 10574 scan enable pins timed in capture at slow: worst setup slack 14.118 ns, worst hold slack 1.114 ns
   PASS 10574 scan enable pins timed in capture at fast: worst setup slack 20.574 ns, worst hold slack 0.216 ns

The pin count is larger than at stitching because the tree stage copies
clock gates.

Keep-out trials
---------------

Each trial streamed ``9_route.odb`` to GDS with ``flow/gds.py`` outside the
build. Densities are gds.py's estimates unless marked as counted, which
flattens every shape of the window.

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal2 window (2400,1600;3200,2400)
     - Metal2 global
     - Inside the keep-out
   * - earlier gds.py
     - 23.4% without keep-out fill, so a 4.2 um band was filled
     - 37.0%
     - Metal2 fill
   * - no keep-out fill, Metal2 square 3.0 um
     - 23.4% (22.8% counted), under the kit's 25%
     - 37.0%
     - nothing but straps
   * - no keep-out fill, Metal2 square 3.6 um
     - 26.7% (28.7% counted)
     - 43.8%
     - NWell and pSD of 133 row-end fill cells, 0.24 um deep
   * - the same with the finish stage's row-end step
     - 26.7%
     - 43.8%
     - nothing but straps (check passes)

The kit's density deck (``run_drc.py --density_only``) fails on the second
trial's GDS with ``M2Fil.h`` (the Metal2 window minimum) and passes on the
fourth with no violation, in 29 and 27 minutes.

The counted window is core beside the keep-out at 42.5% to 45.3%, the gap
between core and pad row at 65.9% and the pad cells at 6.8%. Every other
layer reads as before: Activ windows 25.2% at the lowest, GatPoly 17.1%
global, Metal3 windows 27.9% at the lowest. The sign-off ``placement`` check
passes on the finish step's database.

Setup after the ECO
-------------------

Release 1.1's ECO left -0.009 ns on one endpoint, and the touch-up, trim and
skew stages took it to +0.013 ns. This layout's ECO leaves -0.970 ns, which
those stages are not built to recover. The worst paths run in lane 0's phase
loop, from ``u_loop.factor_i[1]`` to ``u_loop.phase_error[0]`` to ``[4]``.
Pass 2's own report (after repair, on placement estimates for the changed
nets) reads -0.846 ns there, and 1.2 ns of that path's delay is a chain of 11
``sg13g2_buf_1`` rebuffers with one load each (``rebuffer37017`` to
``rebuffer37022``, ``rebuffer37034``, ``rebuffer37893`` and ``rebuffer37896``
to ``rebuffer37898``):

.. code-block:: text

   0.273    6.757 ^ _105537_/X (sg13g2_xor2_1)
   0.178    6.935 ^ rebuffer37898/X (sg13g2_buf_1)
   ...
   0.092    7.963 ^ rebuffer37017/X (sg13g2_buf_1)
   0.112    8.076 ^ place25731/X (sg13g2_buf_1)
   ...
  -0.846   slack (VIOLATED)

None of them is in the routed database before the ECO, so the ECO's first
setup repair strung them. The tree stage takes such chains out after its own
setup repair (``flow/repair.tcl``, 99 rebuffers in chains in this run), but
the post-route repair did not.

Chain removal in the touch-up
-----------------------------

Taking the chains out in the ECO stage would have rerun its 2 h 40 min, so
the touch-up takes them out (``flow/unchain.tcl``, from ``a4a7a36``): once
after its database edits and again after its own setup repair, each time
followed by a setup repair without new buffers. A trial of the same steps on
the ECO's database gave -0.317 ns on 5 endpoints. The stage's sessions at slow
in func:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - TNS
     - Endpoints failing
   * - touch-up edits done (clock split, 34 SRAM inputs, 23 detours, 52
       fanout groups)
     - -0.971 ns
     - -25.414 ns
     - 52
   * - 399 chained rebuffers removed (up to 27 in series)
     - -0.523 ns
     - -4.160 ns
     - 25
   * - sized without new buffers (10 cells)
     - -0.385 ns
     - -1.536 ns
     - 16
   * - the touch-up's setup repair (49 buffers)
     - -0.349 ns
     - -1.467 ns
     - 7
   * - 34 new chained rebuffers removed, then sized
     - -0.409 ns
     - -0.720 ns
     - 4
   * - after hold repair (30 buffers at fast in func), routing and antenna
       rounds of 46, 2 and 0 nets, extracted
     - -0.407 ns
     - -1.313 ns
     - 16

The second removal lost 0.06 ns on the worst endpoint and halved the TNS.
Routing moved the near misses back under zero. At the end of the touch-up
(19:49, 83 min) setup is -0.407 ns at slow, +0.717 ns at typical and
+0.951 ns at fast; hold +0.046 ns at slow, +0.051 ns at typical and +0.037 ns
at fast; 26 slew, 25 capacitance and 4 fanout items at slow for the trim.

Skew stage
----------

The misses left are in lane 0's phase loop (``raw_i[14]`` at -0.407 ns,
``error_i[11]`` at -0.238 ns, ``phase_error[0]`` to ``[11]`` at -0.020 to
-0.056 ns), in the bank collars' write address counters (bank 2 at
-0.220 ns) and in lane 0's FIR (-0.018 ns). Each path runs 8 to 8.4 ns of
gates that the repairs have sized. Launch and capture share a clock path of
about 4 ns, and the 5% OCV on it (0.4 ns) costs more than the skew between
the two registers. A probe of every leaf clock net that a failing endpoint
sits on (``9_touchup.odb`` with its extraction at slow) read each load's
setup and hold on both sides. Seven leaves have room: their registers launch
paths with 0.297 ns of setup or more, and their inputs have 0.225 ns of hold
or more at slow.

The skew stage (``flow/useful_skew.tcl``) delays such leaves with a delay
cell or a buffer at the leaf driver's input, each entry with its reason. In a
first trial the delay cell drove the leaf's loads itself, and its output slew
reached 0.19 to 0.26 ns at slow; at the driver's input the leaf keeps its
buffer's slew. The stage comes ahead of the trim, so that the trim sizes what
is left on the routes of the skew stage's edits. Release 1.1's named buffer
swap (``08764af``) belonged to that layout's FIR leaf and is not in this one.

The first set (``8cdbeb9``) delayed seven leaves, and gave -0.043 ns on 5
endpoints in its trial and -0.046 ns on 4 once routed (20:23, 22 min, 11 nets
rerouted). The first trim pass on it sized 13 cells and gained 0.006 ns, so
the run was stopped in that pass. The second set (``1bf6fb2``) puts 13 cells
on ten leaves: a second cell on the two leaves whose endpoints were still
short, a delay cell in place of a buffer on ``error_i[11]``'s leaf (the bound
there had been the hold of ``raw_i``'s and ``error_i``'s scan inputs, which
a hold buffer on the scan path mends), and a buffer on four more leaves of
the phase loop and the FIR. Its trial on the touch-up's database:

.. code-block:: text

   ECO useful skew before: setup WNS -0.407 ns, TNS -1.313 ns, 16 endpoints failing
   Useful skew: clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 behind skew_delay_0 (sg13g2_dlygate4sd2_1), 6 clock pins from 3.995 to 4.396 ns
   Useful skew: clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 behind skew_delay_1 (sg13g2_buf_1), 6 clock pins from 4.396 to 4.491 ns
   Useful skew: clknet_1_1__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part12 behind skew_delay_2 (sg13g2_dlygate4sd1_1), 6 clock pins from 4.124 to 4.442 ns
   Useful skew: clknet_leaf_58_core_clk_core_regs behind skew_delay_3 (sg13g2_dlygate4sd1_1), 8 clock pins from 4.133 to 4.276 ns
   Useful skew: clknet_leaf_58_core_clk_core_regs behind skew_delay_4 (sg13g2_buf_1), 8 clock pins from 4.276 to 4.367 ns
   Useful skew: clknet_leaf_56_core_clk_core_regs behind skew_delay_5 (sg13g2_dlygate4sd1_1), 8 clock pins from 4.029 to 4.262 ns
   ... three leaves of pipeline_clk_part16, one of pipeline_clk_part13 and three of pipeline_clk_part10 (sg13g2_buf_1), 0.200 to 0.209 ns each
   ECO useful skew after: setup WNS 0.025 ns, TNS 0.000 ns, 0 endpoints failing
   ECO useful skew after: hold WNS -0.096 ns, TNS -0.096 ns, 1 endpoints failing

The hold miss is the scan input of ``raw_i[11]``, whose chain neighbour is
not delayed; the antenna stage repairs hold in every mode and corner.

The stage with the second set rerouted 18 nets, found no antenna in
violation and ended at 21:08, 23 min after it began. Extracted at the end:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (func)
     - Hold WNS (func)
   * - slow
     - +0.028 ns; the same in mbist
     - -0.095 ns, 1 endpoint
   * - typical
     - +0.717 ns
     - -0.099 ns, 2 endpoints
   * - fast
     - +0.951 ns
     - -0.110 ns, 4 endpoints

The hold misses are left to the antenna stage's hold repair.

Trim after the second set
-------------------------

The trim's first pass on the skew stage's database sized 11 cells in func
(setup at slow from +0.028 to +0.038 ns on placement estimates for the
changed nets) and 4 in mbist (+0.051 ns), and buffered the slew and
capacitance items: 15 cells resized and 23 buffers added, +0.047 ns at slow
on estimates. It rerouted 85 nets, and its first antenna round found one net.
The run's build folder was lost in that round, so the pass's extracted
figures were never read.

Second run
----------

The run was made again from synthesis at ``1bf6fb2`` in a new clone under
``/var/cache``, in the same way (tree, routing and post-route stages on 8
threads, the others on 4), from 22:04 UTC on 2026-12-26 to 2026-12-27 on a
faster machine. With the thread counts pinned, every stage gave the first
run's figures, so the skew stage's entries, which name nets and cells of the
first run's touch-up database, hold for this one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures, against the first run
   * - synthesis
     - 22:06
     - 113,436 cells, the same
   * - floorplan, scan replacement, power grid
     - 22:06
     -
   * - placement and mode checks
     - 22:15
     -
   * - scan stitching
     - 22:16
     - 16 chains of 633 to 634 flops, 2 lockup latches, the same
   * - clock trees, setup and hold repair
     - 22:24
     - setup at slow -0.229 ns after repair, 99 rebuffers in chains taken
       out; hold buffers 13 (func), 157 (shift), 20 (capture); the same
   * - global route with repair and antennas
     - 22:39
     -
   * - detailed route
     - 23:37
     - extracted setup at slow -1.563 ns (93 endpoints, TNS -29.038 ns) as
       the ECO first read it, the same
   * - post-route ECO
     - 01:38
     - setup at slow -0.970 ns on 57 endpoints (TNS -25.645 ns), typical
       +0.717 ns, fast +0.951 ns; hold +0.046 ns (slow), +0.055 ns
       (typical), +0.036 ns (fast); antenna rounds of 89, 6 and 1 nets; the
       same
   * - touch-up
     - 02:47
     - 399 and 34 chained rebuffers removed, setup at slow -0.407 ns on 16
       endpoints (TNS -1.313 ns), hold +0.046 ns (slow) and +0.037 ns
       (fast), 26 slew, 25 capacitance and 4 fanout items at slow; the same
   * - skew stage (second set)
     - 03:09
     - setup at slow +0.028 ns in func and mbist, typical +0.717 ns, fast
       +0.951 ns; hold -0.095 ns (slow, 1 endpoint), -0.099 ns (typical, 2),
       -0.110 ns (fast, 4); 0 router markers; the same
   * - trim, first pass
     - stopped
     - sizing and edits as in the first run: 11 cells in func and 4 in
       mbist, 15 resized and 23 buffers added, 85 nets to reroute, +0.047 ns
       at slow on estimates; stopped at 03:30 in its detailed route

Third run
---------

The settings repair (``1f1df97``) changes the RTL, so the chip is laid out
again from synthesis in a new clone under ``/var/cache``, in the same way
(tree, routing and post-route stages on 8 threads, the others on 4), from
04:26 UTC on 2026-12-27. The first two runs' databases are not used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 04:28
     - 114,104 cells (113,436 in the first two runs)
   * - floorplan, scan replacement, power grid
     - 04:29
     -
   * - placement and mode checks
     - 04:42
     - 68,812 standard cells, 53.7% of 5.291 mm2
   * - scan stitching
     - 04:43
     - 10,253 flops on 16 chains of 640 to 641 (0.16%), 1 lockup latch
   * - clock trees, setup and hold repair
     - 04:52
     - registers 4.354 to 4.616 ns (0.262 ns) on placement estimates; setup
       at slow -0.024 ns after repair, 108 rebuffers in chains taken out;
       hold buffers 814 (func: 801 endpoints at up to -0.409 ns, where the
       earlier runs mended 730 with 13), 189 (shift), 16 (capture)
   * - global route, first attempt
     - 05:33, stopped
     - the setup repair's first parasitic update stopped the stage with
       DRT-9419: the router's incremental pin access did not find the cell
       ``_120682_`` in its ordered set of instances. The stage's script was
       that of the earlier runs, which ran it to the end.
   * - global route with pin access made again ahead of the setup repair
       (trial beside the next row)
     - 06:07, stopped
     - the repair passed the point where the first attempt stopped, but had
       not ended its first pass after 22 minutes, with the router's pin
       access updated after each change; the stage without pin access ended
       in 12 minutes in all
   * - global route without the router's pin access (``04a24a8``)
     - 05:46
     - no overflow; setup at slow -0.762 ns after repair (-1.555 ns before,
       -0.951 ns after repair in the earlier runs); 6.487 m of wire
   * - detailed route
     - 06:38
     - 0 router markers; antenna rounds of 21 and 0 nets; extracted setup at
       slow -1.765 ns (58 endpoints, TNS -22.389 ns) as the ECO first read
       it; the scan enable timed on all 10,655 pins, setup +11.210 ns at
       slow and hold +0.421 ns at fast (``check_scan_enable.tcl`` on
       ``9_route.odb`` with the ECO's first extraction)
   * - post-route ECO
     - 08:20
     - two passes, then antenna rounds of 69, 2 and 0 nets; setup at slow
       -0.477 ns on 23 endpoints (TNS -3.536 ns; -0.970 ns on 57 in the
       earlier runs), typical +0.658 ns, fast +0.918 ns; hold +0.024 ns
       (slow), +0.025 ns (typical), +0.031 ns (fast); 47 slew, 26
       capacitance and 19 fanout items at slow left for the touch-up and
       trim
   * - touch-up
     - 09:25
     - 193 and 57 chained rebuffers removed (399 and 34 in the earlier
       runs), -0.001 ns on placement estimates before its hold repair;
       antenna rounds of 32, 3 and 0 nets; extracted setup at slow
       -0.266 ns on 9 endpoints (TNS -1.017 ns) in func and -0.131 ns on 5
       in mbist, typical +0.658 ns, fast +0.918 ns; hold +0.046 ns (slow),
       +0.035 ns (typical), +0.032 ns (fast); 34 slew, 25 capacitance and
       6 fanout items at slow for the trim
   * - skew stage (``a63fdd0``)
     - 09:55
     - ``scripts/skew_probe.tcl`` on the touch-up's database found the 9
       endpoints on seven leaves, each with 0.443 ns or more of setup on its
       registers' launched paths and 0.429 ns or more of hold at their
       inputs at slow, and a trial of the seven entries gave +0.035 ns. The
       stage rerouted 14 nets with no router marker and no antenna in
       violation. Extracted: setup at slow +0.035 ns in func and mbist,
       typical +0.658 ns, fast +0.918 ns; hold +0.046 ns (slow), +0.032 ns
       (typical), +0.006 ns (fast); 34 slew, 25 capacitance and 6 fanout
       items at slow for the trim
   * - trim, first pass
     - 11:39
     - sizing: 6 cells resized in 120 trials (func), none in 109 (mbist);
       56 SRAM inputs buffered at the pin and 4 nets beside their drivers,
       legalized with 149 neighbours within 50 um set free (up to 134.5 um
       moved); 60 cells added, 106 nets rerouted with no router marker,
       antenna repair in two rounds (5 nets, then 1). Extracted: setup at
       slow +0.036 ns in func and mbist, typical +0.658 ns, fast
       +0.918 ns; hold +0.048 ns (slow), +0.032 ns (typical), +0.006 ns
       (fast). The flow's 24 slew and 24 capacitance items at slow are the
       output pads' (sign-off judges them by their tables) and its 6 fanout
       items count antenna diodes as loads (4 to 8 of the 9 to 11 pins)
   * - trim, second pass, first attempt
     - 11:46, stopped
     - 8 SRAM inputs at 0.506 to 0.523 ns (85 to 88% of the 0.5952 ns
       limit) buffered at the pin. Seven of them, by bank 2's ``A_DIN[51]``
       and ``A_BIST_DIN[57]`` to ``[62]``, found no site in the full
       register channel, and with the neighbours within 10, 25 and 50 um
       set free the failures moved to the freed registers; the stage
       stopped with DPL-0036
   * - both trim passes again (``0562d33``)
     - 12:46 (first pass)
     - the edit step takes out the pin buffers of pins within the limit
       when legalization fails, puts the cells that the failed rounds moved
       back and legalizes again. Tried on the stopped pass's database: the
       eight buffers taken out, the one resized cell legalized in place,
       2 nets to reroute. The first pass legalizes on its own and gave the
       same figures as above
   * - trim, second pass
     - 13:10
     - sizing: 1 cell resized in 113 trials (func), none in 109 (mbist);
       the same 8 SRAM inputs buffered, no room found, the 8 buffers taken
       out (the pins stay at 0.506 to 0.523 ns); 1 cell resized and 2 nets
       rerouted with no router marker and no antenna in violation.
       Extracted: the first pass's figures at every corner
   * - antenna stage
     - 14:09
     - 34 standard-cell gates given a diode, 1,606 nets rerouted; 48 SRAM
       inputs and 1 net buffered for the diodes' load; hold repaired in
       every mode and corner (9 buffers in func at slow, 29 at fast, 3 at
       typical); 7 diodes under collecting wires; antenna rounds of 1 and
       0 nets, no router marker. Trace: 2,850 of the 3,152 SRAM inputs
       joined at Metal2, 240 at Metal3, 60 at Metal4 and 2 at Metal5 (47.8
       at most), no gate over the rule. Extracted: setup at slow +0.034 ns
       in func and mbist, typical +0.658 ns, fast +0.918 ns; hold
       +0.054 ns (slow), +0.039 ns (typical), +0.037 ns (fast)
   * - finish and GDS (``0562d33``)
     - 14:13
     - 133 row-end fill cells taken out at the keep-out; the stream left
       the keep-out unfilled, and its estimate put the Activ window
       (2000,1600;2800,2400) at 23.3%
   * - first sign-off batch
     - 14:13 to 14:57
     - SIGNOFF FAIL, 26 passed; failed: crossings, drc, electrical
       (below). ``make check-keepout``, ``make check-layout``, ``make
       scan-shift``, ``make handoff`` and ``make xcheck`` passed; the
       strict antenna reading was stopped, since the GDS was to change
   * - third trim pass, in capture (``dd419f2``)
     - 15:00
     - sizing in capture: nothing under the target (setup +0.199 ns, the
       reset's maximum delay); edits: 2 nets buffered beside their driver
       (``net33963`` and ``net33924``, the two scan enable nets over
       300 fF) and 1 SRAM input (bank 3's ``A_DIN[0]`` at 0.513 ns in
       capture); 3 nets rerouted, no antenna in violation. Extracted: setup
       at slow +0.034 ns in func and mbist, typical +0.658 ns, fast
       +0.918 ns; hold +0.053 ns (slow), +0.038 ns (typical), +0.037 ns
       (fast)
   * - finish with the larger fill cells, and GDS (``877dbb2``)
     - 15:03
     - 115,340 ``sg13g2_fill_8``, 16,614 ``sg13g2_fill_4``, 21,338
       ``sg13g2_fill_2`` and 22,501 ``sg13g2_fill_1``; 133 row-end fill
       cells taken out at the keep-out. The stream's estimate: Activ 39.5% global and 26.6 to 45.9% in
       the windows, GatPoly 18.7%, every layer within the kit's limits
   * - second sign-off batch
     - 15:03 to 15:19, stopped
     - ``grid`` failed: 351,320 supply pins of the new fill cells on no
       net, since the refill had no global connection after it. Every
       check that had ended by then passed, ``electrical`` (37 of 37) and
       ``crossings`` (14 of 14) among them. The batch was stopped
   * - finish with the fill cells connected, and GDS (``656957c``)
     - 15:22
     - the same fill cells, each on VDD and VSS

First sign-off batch
--------------------

The batch ran in a clone of ``0562d33`` under ``/work``, whose build folder
is the third run's and where the sign-off command compares the locked limits
(``lock`` passed): ``make -k -j 6 SIGNOFF="signoff run
signoff/lipari_demod.toml --record"`` with the targets of ``make signoff``
but the memory BIST power case, which ran on its own without ``--record``
(``ir`` and ``power`` passed). It printed:

.. code-block:: text

   SIGNOFF FAIL lipari_demod (not signed off): 26 passed; failed: crossings,
   drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause and repair
   * - ``crossings``, 12 of 13
     - in capture, the first stages of the TAP reset and MBIST start
       synchronizers (``u_reset_sync.u_stage1``, ``u_start_sync.u_stage1``)
       feed a second flip-flop, the next cell of their chain
       (bank 8's and bank 9's collar registers)
     - capture no longer holds the scan enable, so the scan paths are live
       there. The path is selected only while the scan enable is high, when
       the first stage takes its own scan input, and the TCK-domain sources
       are constant through a scan test. A ``[[crossing]]`` entry of scheme
       ``other`` for capture, with that reason (``8e62ad8``); func, mbist
       and shift judge both synchronizers in full
   * - ``electrical``, 35 of 37
     - capacitance in capture: ``fanout33964/X`` 340.3 fF and
       ``fanout33925/X`` 321.2 fF at slow, 305.4 fF at typical, against
       300 fF (``sg13g2_buf_1`` on the scan enable tree)
     - the scan enable nets switch in capture and are constant in func,
       where every post-route session judged them. A third trim pass in
       capture (``dd419f2``, ``make trim3``)
   * - ``drc``, 3 of 4
     - ``AFil.g2``: the 800 um window at (2000,1600;2800,2400) under 25%
       Activ
     - the window takes in a fifth of the empty keep-out, three SRAMs and
       rows whose gaps hold only ``sg13g2_fill_1`` and ``sg13g2_fill_2``,
       so the stream's Activ fill found no room there (23.3% counted on the
       GDS). The finish fills the rows again with the larger fill cells
       first (``877dbb2``); streamed outside the build, the window had
       26.6%

Every other check passed, among them ``slack`` (78 of 78: setup at slow
+0.034 ns in func and mbist on lane 0's phase loop, typical +0.658 ns, fast
+0.918 ns, hold +0.037 ns at least, at fast), ``lvs`` (25 of 25), ``rtl``
(7 of 7), ``equiv`` (6 of 6), ``gatesim`` (24 of 24), ``antenna``,
``routing``, ``clocks``, ``ir`` (0.51%) and ``power`` (102.8 mW).

Sign-off of release 1.2
-----------------------

The third batch ran as the first, in the clone under ``/work`` at
``656957c`` with the third run's build folder, from 15:22 to 15:58; the
memory BIST power case ran beside it without ``--record``. It printed:

.. code-block:: text

   SIGNOFF PASS lipari_demod: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

``record`` is not applicable because the run wrote this layout's figures to ``runs/signoff.csv`` (setup at slow +0.034032 ns, hold +0.036712 ns at fast in capture, 102.837 mW, 4,933,837 um of wire, 1,401,464 um2 of cells, 19,516 excepted endpoints), which the release commit holds. ``lock`` passed (the locked limits equal the project's copy), and every other check passed: ``slack`` 78 of 78 (setup at slow +0.034 ns in func and mbist, typical +0.658 ns, fast +0.918 ns; shift and capture +0.217 ns at slow, the reset's maximum delay; hold +0.037 ns at least), ``electrical`` 37 of 37, ``crossings`` 14 of 14, ``grid`` 11 of 11, ``drc`` 3 of 3 (591 rules with density, extra rules not run), ``lvs`` 25 of 25, ``rtl`` 7 of 7, ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``bench`` 17 of 17, ``coverage`` (98.54% lines, 96.15% branches), ``mutants`` (29 of 30 and 18 of 20), ``power`` (102.8 mW) and ``ir`` (0.51% on VSS, 0.44% on VDD).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make strict-antenna``
     - ``STRICT_ANTENNA PASS: 0 markers``, 41.0 min at 8 threads
   * - ``make handoff``
     - ``HANDOFF PASS: 14 views``
   * - ``make scan-shift``
     - ``SCAN_SHIFT PASS``: 16 chains of 640 to 641 flops flushed on the
       final netlist, the self-test's broken chains caught
   * - ``make xcheck``
     - 4 of 4 passed
   * - ``make check-layout``
     - all passed: 1,360 hold buffers, 1.62% of the cell area; scan wire
       share 4.31% (212,687 of 4,933,837 um); port register skew at slow
       0.010 ns (sample), 0.013 ns (soft-bit), 1.032 ns (JTAG); 16 chains
       of 640 to 641 flops; utilization 54.00% placed, 57.87% routed; the
       scan enable timed on all 10,655 pins, setup +11.074 ns at slow and
       hold +0.481 ns at fast
   * - ``make check-keepout``
     - ``PASS only the top-metal straps inside the keep-out`` (TopMetal1
       27,126.5 um2, TopMetal2 26,083.2 um2, TopVia2 285.1 um2)
   * - ``make clock-tree-report``
     - core register skew 0.261 ns at slow on the tree stage's placement
       estimates (passes)
   * - ``make clock-tree-report-routed``
     - **fails**: core register skew 0.781 ns at slow (3.873 to 4.653 ns)
       against 0.40 ns, on the third trim pass's database with its
       extraction; passes at fast. The item stays in ``signoff/pending``
   * - ``make signoff-ir-mbist``
     - ``ir`` and ``power`` pass: 0.55% on VSS and 0.45% on VDD at 112.7 mW
   * - ``make congestion-map``, ``make layout-render``
     - written; ``runs/lipari_layout.png`` is this run's layout picture

``make signoff`` therefore ends with an error while the routed skew misses
its target, as in release 1.1.

Not run
-------

The kit's extra DRC rules (left out of the sign-off configuration at this
size), and ``make signoff`` from an empty build folder at the release
commit: the layout was built stage by stage, and the stages after the
second trim pass were built again at the commits named above. The first
two runs' databases are not used.
