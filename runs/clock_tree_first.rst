First clock trees and hold repair
=================================

The clock tree stage (``flow/cts.tcl``) and the repair runs (``flow/repair.tcl``)
were run by ``make cts`` on the stitched database, with eight threads. The
whole stage, from the tree to the last hold repair, took about four minutes.

Trees
-----

The tree builder made 291 buffers for the ungated core registers (13 to 14
levels, with buffers every 100 um on the long trunks), one small tree for each
of the 130 clock gates, 69 buffers for ``jtag_tck`` and 9 for the sample tree.
The SRAM clocks and the test clock mux input were then hung on the tree as
the plan says:

.. code-block:: text

   Tree: core_clk mean latency 3.841 ns over 9609 registers
   Tree: sample tree depth 1.091 ns, test mux input due at 2.750 ns
   Tree: tap round 8, 1 early and 3 late
   Tree: u_core.u_banks.g_bank\[0\].u_collar.u_sram.u_macro clock at 3.075 ns for 3.041 ns
   Tree: u_core.u_banks.g_bank\[9\].u_collar.u_sram.u_macro clock at 2.878 ns for 3.041 ns
   Tree: u_core.u_sample_clock_mux.u_cell clock at 2.836 ns for 2.750 ns

The twelve macros are clocked 0.65 to 0.96 ns ahead of the register mean,
against the planned 0.8 ns. The tap search adds one delay cell a round, and
three macros end up to 0.15 ns late because their nearest early tree net is
already past the target.

The core registers' latencies spread from 2.8 to 5.0 ns at the slow corner
(``report_clock_skew`` gives 2.03 ns of setup skew between a lane register
and a demapper register). The tree builder balances the 130 gated sub-trees
against the free tree only coarsely. This skew is the main open item of the
clock tree, because it costs hold buffers and eats into the 8.68 ns period on
paths whose capture register is early.

Repair
------

Each repair run loads one corner alone, because with both corners loaded
OpenSTA gave ``soft_clk`` the fast corner's latency against slow data, and
the soft-bit outputs read -5.8 ns instead of -1.25 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Cells
   * - func setup, slow
     - -0.914 ns
     - -0.125 ns (TNS -0.24 ns)
     - 92 buffers, 75 resized
   * - func hold, fast
     - -0.664 ns
     - -0.087 ns in the session, +0.05 ns read again from the database
     - 140 hold buffers reported
   * - shift hold, fast
     - -1.874 ns
     - +0.034 ns
     - 128 hold buffers reported
   * - capture hold, fast
     - +0.034 ns
     - +0.050 ns
     - 4 hold buffers

The resizer resets its count when it backs out a buffer, so the logged counts
are low. The database holds 2,357 hold buffers (38,924 um2, 3.05% of the
standard-cell area) by the layout figure script.

Before this run two faults were found and fixed. The scan enable's 9,856 loads
hung on one inverter (440 ns slew), because every mode holds test_mode or the
enable constant and the resizer leaves constant nets alone. The stitching stage
now lifts the case on test_mode for its repair, which added 1,867 buffers. The
soft-bit hold check was judged from a launch edge that the port registers never
use; ``flow/sdc/mission.sdc`` now moves it back one ``core_clk`` period, with
the bench's soft-port monitor as the proof, and the hold slack of those ports
went from -0.73 ns to +7.95 ns.

Not checked here: the skew at the port registers and the clock pin slew
(sign-off), the soft-bit sub-tree's shape (DR9), and the test-mode balance of
the sample tree, which can only be read in the shift and capture modes.
