Balance of the routed core register tree by cell swaps (trial, not adopted)
==========================================================================

The routed core register skew is 0.713 ns at slow against the specification's
0.40 ns (Clock trees), where the tree stage reads 0.329 ns on placement
estimates. Two attempts before this one missed it: the tree stage's balance
through the clock gates (``runs/clock_tree_balance.rst``), and a balance step
on the routed tree that added and removed tree cells and judged the nets it
changed by placement estimates (``runs/post_route_touchup.rst``, setup and
hold worse). The estimates' error spreads 0.34 to 0.38 ns from register to
register (``runs/post_route_trim.rst``).

This third attempt changes no net. ``flow/clock_swap.tcl`` at ``1e22316``
(not sourced by the flow) swaps the masters of the core register tree's
buffers and delay
cells between ``sg13g2_buf_1`` to ``sg13g2_buf_16`` and the three
``sg13g2_dlygate4sd*_1`` cells, on the routed database with its slow
extraction, so that each trial is judged on the routed wires. A cell whose
registers below all lie late, or all early, of a window of 0.36 ns (the
target less 0.04 ns for the reroutes) takes the master that brings them
furthest into it, cells with the most registers first. A swap stays when the
registers' total distance outside the window falls, setup and hold at slow do
not fall below their start (hold at most to +0.015 ns), and no slew or
capacitance line is added. Cells above an SRAM clock pin, a register of
another clock or a clock gate are left alone, so that the SRAMs keep their
lead. Each swapped cell's two nets are then rerouted.

All trials ran on the layout of ``a0be792`` (the trim's second pass before
its changed-net fix) and its sign-off extraction, in copies of the build
folder, one session at slow (with slow and fast loaded together, setup at
slow read -4.96 ns where slow alone reads -0.033 ns: the sample clock's
generated latency mixes the corners).

.. list-table::
   :header-rows: 1

   * - Variant
     - Swaps
     - Registers at slow, judged on the extraction
     - Routed
   * - start
     -
     - 3.857 to 4.569 ns, skew 0.713 ns; setup -0.033 ns, hold +0.024 ns
     -
   * - any master, legalized after
     - 43
     - 3.937 to 4.299 ns, skew 0.363 ns
     - not routed: legalization moved ``clkbuf_leaf_33_core_clk_core``
       236.6 um, since a larger master found no room beside it
   * - master only where it fits in place
     - 115 in 2,639 trials, 28 min
     - 3.937 to 4.388 ns, skew 0.451 ns; setup -0.033 ns, hold +0.039 ns
     - 184 nets (48 min on 4 threads), no antenna: 3.918 to 4.532 ns, skew
       **0.613 ns**; setup -0.033 ns on 4 endpoints, hold at fast
       **-0.116 ns on 21 endpoints**, fanout lines 5 to 7
   * - fits within 10 um in its row, window placed again each round
     - 100 in 3,029 trials, 11 min
     - 3.937 to 4.399 ns, skew 0.463 ns; hold +0.036 ns
     - not routed
   * - the same, window's end put at the latest register after round 1
     - round 2 of 4
     - 4.044 to 4.487 ns, skew 0.443 ns; setup -0.028 ns, hold +0.016 ns
     - not routed (stopped)
   * - only cells whose two nets have at most 0.02 ns of wire delay (312
       cells left alone)
     - 104 in 4,913 trials, 9 min
     - 3.935 to 4.501 ns, skew 0.566 ns; hold +0.036 ns
     - not routed

The registers that no fitting swap brought into the window are those of the
gated read clocks of banks 3 and 5 (4.37 to 4.40 ns), three collar read
clocks of pilot 1 and bank 6, and four ungated leaves by bank 3
(``clkbuf_leaf_73`` to ``_78`` of the register tree, 4.31 to 4.36 ns): their
cells above the gate are at their fastest master that fits.

The routed variant did not keep what the extraction promised. Comparing the
clock paths before and after routing, the nets that the swaps rerouted came
out with other wire delays:

.. code-block:: text

   net                                     driver -> load                 wire delay at slow
                                                                          before    after
   clkbuf_6_24_0_core_clk_core_regs  ->  clock_balance_556 (about 500 um)  0.290     0.426
   clkbuf_4_8_1_core_clk_core        ->  clkbuf_leaf_77_core_clk_core      0.137     0.031

A swap changes the pins at both ends of a net, and the router takes a long
clock net on another path each time; the first routes' detours, which make
the estimates' error, are not repeated. Every register below such a net moves
by up to 0.14 ns, which undoes the balance and broke hold at fast on 21
endpoints. Restricted to cells whose nets are short, so that their reroutes
stay near their first routes, the swaps reach only 0.566 ns on the
extraction.

Result
------

Not adopted. Three different attempts have missed the 0.40 ns target after
routing: the tree stage's balance through the gates (0.70 ns routed), the
balance step on the routed tree judged on estimates (setup and hold worse),
and this one (0.613 ns routed with hold broken at fast; 0.566 ns on the
extraction where it could keep hold). The best routed figure that keeps
timing met is the flow's own, about 0.71 ns; the item stays in
``signoff/pending`` with this cause. Meeting it needs balance changes whose
reroutes are predictable, which means routing and extraction inside the
balance loop (about 50 minutes a round on this die) or a tree whose long nets
are routed on fixed tracks before the rest.

The swap script can be taken from ``1e22316`` for that loop. One useful property
came out of it and went into the flow: a master swap on a cell whose nets are
short is stable when rerouted, which the deliberate skew stage
(``flow/useful_skew.tcl``) relies on.
