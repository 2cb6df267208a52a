Bound on the clock tree's net length (trial, not adopted)
=========================================================

The routed core register skew is 0.711 ns at slow against the specification's
0.40 ns (Clock trees). Four attempts before this one are listed in the README
and in ``runs/routed_clock_balance.rst`` and ``runs/clock_route_layers.rst``.
The fourth pointed at the tree's long nets: the latest registers' clock paths
pass nets of 1.4 to 2 mm at the gated-branch level, whose routed delay no
estimate foresees. This fifth attempt bounds their length.

What the tree showed
--------------------

On the flow's routed tree (``9_route.odb`` of the clean rebuild at
``de19322``, the same flow inputs as ``1e22316``), 54 of the 4,498 clock nets
span more than 500 um (half perimeter of their pins) and 12 more than 1 mm:

.. code-block:: text

   clock nets 4498, HPWL > 500 um: 54, > 1 mm: 12
      1403 um   3 pins clknet_1_0_1_u_core.u_front_end.config_clk_part2
      1353 um   3 pins clknet_1_0_1_u_core.u_input.u_slot.u_slot_queue.g_entry\[1\].entry_clk_part2
      1341 um   3 pins clknet_1_0_1_u_core.u_input.u_slot.u_slot_queue.g_entry\[0\].entry_clk_part2
      1249 um   6 pins clknet_6_52_0_core_clk_core_regs
      1163 um   5 pins clknet_leaf_37_core_clk_core
      1127 um   2 pins jtag_tck_core
      1111 um  11 pins clknet_4_0_1_core_clk_core

Most come from the tree builder's upper levels and from the balance cells,
which the balance places at the branch they delay, far from that branch's
driver.

The trial
---------

``flow/clock_bound.tcl`` at ``b1e51b4`` (not in the flow) was sourced by the
tree stage after
the slew split and ahead of the first balance of the gated branches, in a
scratch worktree built from an empty folder with the flow's other inputs:

* every clock net of ``core_clk`` driven by a standard cell, except the SRAM
  taps and the leaf nets that the stage builds itself, is searched for loads
  farther than 250 um (Manhattan) from the driver;
* those loads are grouped (80 um radius, at most 8 a group) and reached
  through a chain of ``sg13g2_buf_8`` repeaters spaced at most 250 um apart,
  along the L-shaped path of the two with fewer points over a macro;
* the balance, the early-register lift and the tap tuning then run as in the
  flow.

The tree stage's first early-register lift needed delay cells in this trial
and stopped on the undefined procedure ``add_delay`` (defined later in
``flow/cts.tcl``); the trial moved the definition up. The flow's tree stage
defines it before the first call since ``d680808``.

The tree stage added 159 repeaters on 68 nets. Then the tree's repair, global
route with repair and antennas, and detailed route ran as in the flow (6
threads). The routed database was extracted at slow as the ECO does, and
``scripts/clock_tree_report.tcl`` measured each stage.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Flow (clean rebuild, ``de19322``)
     - Bound of 250 um
   * - tree stage, placement estimates: core registers
     - 4.194 to 4.522 ns, skew 0.329 ns, p1 to p99 0.168 ns, mean 4.361 ns
     - 4.685 to 4.931 ns, skew 0.247 ns, p1 to p99 0.162 ns, mean 4.829 ns
   * - hold buffers after the tree (func, shift, capture)
     - 780
     - 829
   * - global route, after repair: setup
     - -0.889 ns
     - -0.952 ns
   * - global route's guides (``CLOCK_GUIDE``): core register skew
     - 0.760 ns (3.721 to 4.481), p1 to p99 0.577 ns
     - 0.564 ns (4.256 to 4.820), p1 to p99 0.476 ns
   * - clock nets over 500 um and over 1 mm, routed database
     - 54 and 12
     - 25 and 1 (the 1 mm net is the TCK pad net, outside the bound)
   * - detailed route: antenna rounds
     - 28, 4, 0 nets
     - 26, 3, 0 nets
   * - **detailed route, extracted: core register skew**
     - **0.731 ns** (3.851 to 4.581), p1 to p99 0.561 ns, mean 4.114 ns
     - **0.785 ns** (4.423 to 5.208), p1 to p99 0.518 ns, mean 4.679 ns
   * - detailed route, extracted: setup in func
     - -0.729 ns (before the ECO)
     - -2.764 ns (before the ECO; a read-valid net over bank 0 detouring at
       0.45 pF, which the ECO's detour buffers would take)

Cause
-----

The bound took the long nets out, and the tree was better at global route,
but not once routed in detail. The latest registers of the trial are pilot
0's collar read registers (5.208 ns). Their clock path at slow, from the
extraction:

.. code-block:: text

   cell (net it drives)                  load      delay
   wire34384 (sg13g2_buf_16)             0.207 pF  0.257 ns
   clock_bound_157, _158, _159           0.04-0.05 pF  0.41 ns together
   clkbuf_0_core_clk_core                0.246 pF  0.139 ns
   ...
   clock_bound_60 (2306, 1009 um)        0.239 pF  0.162 ns
   clkbuf_leaf_77_core_clk_core          0.079 pF  0.348 ns
   clock_balance_108 (delay cell)        0.008 pF  0.243 ns
   clock_bound_34 (2330, 714 um)         0.190 pF  0.175 ns
   pilot 0's read clock gate (2325, 1009 um)

* A repeater cannot shorten a hop across a macro row. The leaf buffer of the
  pilot's read clock gate stands south of pilot 0's SRAM (y = 714 um, the
  macro spanning 760 to 951 um) and the gate north of it (y = 1,009 um): the
  middle of either L-path, where the one repeater was to stand, lies over the
  macro, so legalization put the repeater back beside the leaf buffer, and the
  hop over the macro remained, now 0.19 pF behind a repeater. The bound
  measures distance, not the obstacle, and moved the long wire rather than
  removing it.
* The bound also cut the pad's clock net ahead of the root into three
  repeaters (0.41 ns), and the balance added delay to match: the mean
  latency rose by 0.57 ns, so every branch carries more delay in which
  routing differences show.

The registers' spread between the 1st and 99th percentile fell by 0.043 ns,
but the tails, which set the skew figure, moved out.

Result
------

Not adopted: the routed skew at the same stage rose from 0.731 to 0.785 ns.
Five different attempts have now missed the 0.40 ns target, and the item stays
in ``signoff/pending`` at the flow's 0.711 ns. What the trial leaves is a tree
whose topology keeps a branch on one side of a macro row (clustering that
takes the rows as boundaries), rather than a bound on distance.
