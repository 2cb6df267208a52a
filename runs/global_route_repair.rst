Repair after the tree and at global route, third pass
======================================================

Run C of the clock tree balance (``runs/clock_tree_balance.rst``) left the
tree stage at -1.106 ns and global route at -1.928 ns (TNS -356 ns) at the
slow corner. Three runs from run C's stitched database, each to global route,
found the causes and took them out. The figures are from the flow's own
reports (``7_func_max.rpt``, ``8_groute_endpoints.rpt``, ``8_groute_drv.rpt``
and the stage logs), slow corner, func mode, 5% OCV and 0.26 ns of setup
uncertainty.

Causes
------

* Tree stage, -1.106 ns on the slot queue's clock gates. The tree stage
  places a copy of a clock gate among each group of its registers, and every
  copy's ``GATE`` pin joins the original's enable net. One ``nor2_1`` then
  drove four gate enables 1.7 mm apart: 0.414 pF and 5.29 ns of slew, 3.57 ns
  of delay in one cell. The stage's repair ran ``repair_timing`` only, which
  does not take a net to its slew limit first.
* Global route, -1.928 ns on the collar write registers' inputs. The band's
  BIST and write multiplexers drive each collar's write registers, which sit
  at their macro's pins. Routed round the macro rows, such a net read 0.404 pF
  and 1.96 ns of slew behind a ``nand2_2``, while placement had estimated it
  short. Nothing repaired with the global route's parasitics before detailed
  routing.
* ``A_BIST_EN`` at 3.0 to 4.6 ns of slew on every bank macro (limit 1.0 ns).
  Synthesis makes ``bist_mode & ~test_mode`` one net for all twelve macros.
  Every mode's constraints hold it constant (``bist_mode`` by case analysis in
  func and mbist, ``test_mode`` in the test modes), so ``repair_design`` left
  it alone, although the net switches when a BIST run starts and ends.

Changes
-------

* ``flow/repair.tcl``: the tree stage's setup repair runs ``repair_design``
  first, then legalizes.
* ``flow/groute.tcl``: after global routing, ``repair_design`` and then
  ``repair_timing -setup`` (50 passes) with the global route's parasitics,
  each followed by legalization and an incremental route of the moved cells'
  nets.
* ``flow/groute.tcl``: both ``repair_design`` runs of the stage lift the
  ``test_mode`` and ``bist_mode`` constants and set them again afterwards.

Figures
-------

Run D is run C's tree-stage database with the new global route stage; run E
rebuilds the tree stage with ``repair_design``; run F adds the repair with the
mode constants lifted (the flow of commit ``7674624``).

.. code-block:: text

   run  tree stage WNS / TNS     global route before repair   after repair           slew/cap/fanout misses
   C    -1.106 / (slot queue)    -1.928 / -355.7               (no repair)           216 (A_BIST_EN 12 pins)
   D    run C's                  -1.930 / -370.7               -0.890 / -42.9        not taken
   E    -0.115 / -0.276          -1.640 / -412.6               -0.894 / -42.6        143 (A_BIST_EN 12 pins)
   F    -0.115 / -0.276          -2.035 / -453.0               -0.902 / -42.4        69 (48 pad pins, no A_BIST_EN)

The pad pins' limits are the output pads' Liberty limits under the board
load, which sign-off judges by its own table of macro pins. The other misses
of run F are fanout on clock tree buffers that feed 16 sinks, repair buffers
that antenna diodes load past 8, one ``north_bus`` register input at 2.75 ns
against 2.51 ns, and three ``A_BIST_DIN`` pins at the 0.60 ns limit; the
post-route ECO repairs slew, capacitance and fanout on the extracted
parasitics. Global route stayed without overflow in every run; wire length
6.45 m in run F (6.42 m in run C); 80,827 cells with fill and diodes.

Global route with repair takes about 15 minutes on 8 threads.

What remains
------------

Lane 0's phase loop and FIR, all of the first ten endpoints of run F:
``factor_i`` to ``error_i[11]`` -0.90 ns, ``raw_i[10]`` -0.76 ns, lane 1's
``error_i[9]`` -0.67 ns. The path is the loop's complex multiplier and its
rounding in one cycle, 8.8 ns of cells and wires at global route (7.9 ns after
the tree), with the capture register's clock 0.46 ns ahead of the launch
register's (0.25 ns of it recovered as reconvergence pessimism). The loop needs
its logic moved between its four stages, an architecture change with a review
of its own; it is not in this pass.
