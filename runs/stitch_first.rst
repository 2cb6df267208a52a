First scan chain stitching
==========================

The stitching stage (``flow/stitch.tcl``) was run on a copy of the current
``5_place.odb`` with four threads and the environment that the Makefile
exports, and the result was read by ``scripts/check_floorplan.tcl``:

.. code-block:: text

   BUILD_DIR=build/stitch openroad -no_init -no_splash -exit -threads 4 flow/stitch.tcl
   FLOORPLAN_ODB=build/stitch/6_stitch.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

The stage ran end to end in 46 s. Every scan flop was traced back through
buffers and clock gates to its clock root:

.. list-table::
   :header-rows: 1

   * - Clock root
     - Scan flops
     - Treatment
   * - ``core_clk`` pad
     - 9,609
     - on a chain
   * - ``u_core.u_sample_clock_mux``
     - 117
     - on a chain, in one contiguous run
   * - ``jtag_tck`` pad
     - 87
     - scan enable and scan input tied low

Of the 87 flops on ``jtag_tck``, 59 belong to the TAP controller and its
registers. The other 28 are the status synchronizers in ``u_core.u_test``
(``g_status_sync[*].u_status_sync``). They were tied off like the TAP,
because ``jtag_tck`` is not a shift clock.

Chains
------

The flops were sorted along a Hilbert curve over the core and cut into 16
segments. In each segment the sample-domain flops come first, and both runs
were reordered by nearest neighbour, which took the flop-to-flop scan wire
from 176,943 um to 163,491 um. Segments were matched to the pad pairs
(``sample_i``/``sample_q`` in, ``soft_data`` out) greedily by wire length.

.. code-block:: text

   chain length  first flop                                       last flop                                        latches
   0        608  u_core.u_scheduler.g_lane[0].u_queue.entries[676] u_core.u_scheduler.g_lane[0].u_queue.entries[433] 0
   6        607  u_core.u_front_end.u_detector.window[0][63]      u_core.u_front_end.u_detector.window[0][28]       0
   11       608  u_core.u_capture.captured_data[9]                u_core.u_banks.g_bank[4].u_collar.read_data[6]    1
   Stitch: 9726 flops on 16 chains, 607 to 608 long (0.16% spread), 1 lockup latches

Every sample-domain flop fell into chain 11, so one lockup latch was needed,
on the crossing from the sample tree to the core tree. No chain ended on a
synchronizer first stage, so the swap that moves one off a chain end did not
run on this netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - ``5_place.odb``
     - ``6_stitch.odb``
   * - Scan flops on a chain
     - 0
     - 9,726
   * - Lockup latches (``sg13g2_dllrq_1``)
     - 0
     - 1
   * - Scan-out muxes (``sg13g2_mux2_1``)
     - 0
     - 16
   * - Tie cells added
     - 0
     - 87 ``tielo``, 1 ``tiehi``
   * - Buffers added by ``repair_design``
     - 0
     - 107 (97 fanout violations)
   * - ``check_placement``
     - clean
     - clean
   * - Functional WNS, ``soft_clk`` group (ns)
     - -4.18
     - -5.62
   * - Functional WNS, all groups (ns)
     - -4.179
     - -17.340
   * - Shift and capture WNS, slow corner (ns)
     - not run
     - 0.000

Chain check
-----------

The chain checks in ``scripts/check_floorplan.tcl`` pass on the stitched
database and skip on ``5_place.odb``, where no scan input is wired. Each
was seen to fail on a broken copy of the stitched database:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failing checks
   * - Chain 0 starts 20 flops late
     - ``scan_balance`` (588 to 608, 3.29%), ``scan_coverage`` (9,706 of 9,726)
   * - Lockup latch removed
     - ``scan_lockup`` (1 crossing without a latch)
   * - Latch ``GATE_N`` on ``core_clk_core``
     - ``scan_lockup`` (1 wired wrong)
   * - Synchronizer first stage moved to the end of chain 15
     - ``scan_chain_ends``
   * - One TAP flop back on the scan enable
     - ``scan_tap_tied``

Open points
-----------

The functional WNS of -17.34 ns is on the new scan-in paths. ``func.sdc``
times ``sample_i`` and ``sample_q`` against ``sample_clk`` with 23 ns of
input delay, and the 8.68 ns bound between the clocks now reaches the first
flop of each chain through ``SCD``. The scan enable is held low by case
analysis, but the scan flop's ``SCD`` check is still timed. These paths
need a false path in the mission constraints. In shift mode the same paths
meet timing.

The ``soft_data[11]`` to ``soft_data[15]`` pads face the keep-out, so their
muxes sit just below it, 285 um to 644 um from the pad centre. This accounts
for most of the loss on ``soft_data[13]`` in functional mode.

The core-to-sample direction of the lockup check was not exercised, because
the chains contain no such crossing. Hold on the shift paths was not checked,
because the clocks are still ideal. The chains were not simulated.

The flow stamps predate the present RTL, so ``make stitch`` on the shared
build would first rebuild synthesis and every stage after it. The stage was
therefore run directly and not through make.
