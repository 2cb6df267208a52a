Second sign-off pass
====================

The second pass was built by ``make signoff`` in a clean checkout of commit
``038768d``, with the RTL frozen at ``44f9bb8``. The target builds the layout
and then runs the hand-off views, the full sign-off, the memory BIST power
case, the scan shift simulation, the reset simulation and the layout figures
side by side. ``crossings`` and ``structure`` were run once more with the
configuration of ``64160d7``, which lists the one FIFO pointer register that
the full run found unlisted.

What changed since the first pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Effect
   * - BIST port
     - a register stage in each collar for enable, write, address, data,
       strobe and expected value
     - the BIST data bit no longer crosses the die in one cycle
   * - synthesis
     - arrays and case tables mapped to flip-flops first, state machines
       kept, collar BIST stages kept apart
     - every RTL register keeps its name
   * - supply straps
     - fingers of at most 28 um, vias inside the finger and ring overlap,
       pad rails merged into VDD and VSS, no VSS strap across a VDD stripe
     - slit, TopVia2, TopMetal spacing markers and the supply shorts gone
   * - macro stack
     - banks 0 and 1 stand 1.80 um below banks 2 and 3
     - NW.b1 markers in the 1.44 um gap gone
   * - clock tree
     - soft-bit sub-tree of three leaves balanced to the core mean, slow
       tree nets split at their far sink groups
     - port skew passes, clock pin slew on the core tree within 150 ps
   * - ECO stage
     - repair on the extracted routed database, two passes
     - setup from -4.02 ns to -0.446 ns, hold met (``runs/eco_first.rst``)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - slack, setup at slow (func, mbist)
     - -5.90 ns, 225 endpoints
     - -0.446 ns, 27 endpoints
   * - slack, hold
     - -0.36 ns, 19 to 41 endpoints a mode and corner
     - met in every mode and corner
   * - clocks
     - port skew 0.98 ns, 90 pins up to 561 ps of slew
     - port skew passes; 9 TCK tree pins at 169 ps
   * - electrical
     - 1,204 pins over at slow, ``A_BIST_EN`` at 14.9 ns, pads at 10 pF
     - 70 SRAM input pins over in slew at slow (``A_BM``, ``A_ADDR``, up to
       1.52 ns), 9 ``A_DOUT`` pins over in capacitance (79 fF)
   * - routing
     - 3 supply shorts
     - pass: no short, no open, no router marker
   * - rtl
     - 1,725 of 9,873 registers differ or unmatched
     - pass: every register partnered; 134 of 33,711 compare points on random cycles rather than proved
   * - drc (main rules and density)
     - 1,020 markers (NW.b1, TV2.b, TM1.b, TM2.b, Slt.c with the extra rules)
     - pass: 0 markers (996 bond pad markers inside the kit's pad cells not counted, extra rules not run)
   * - lvs
     - 1 short (VDD with VSS at the northwest pad-ring corner)
     - pass: 25 of 25 items
   * - crossings
     - pass
     - pass on the rerun (the full run found ``write_binary[2]`` unlisted)
   * - power, ir
     - slot-end 0.80% at 87.8 mW, memory BIST 1.20% at 101.3 mW
     - slot-end 0.70% at 90.7 mW (VSS), memory BIST 0.93% at 103.6 mW (VSS)
   * - gatesim, equiv, structure, placement, macros, grid, antenna,
       parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - bench 16 of 16, coverage 98.35% lines and 95.79% branches, mutants 28 of 30 and 18 of 20 (29 of 30 once the bench checked the March C- length)

The memory BIST case stays the heavier one for IR drop. Its worst point moved
to VSS, because the analysis feeds VSS only from the four pads whose straps
end on TopMetal2. The north and south VSS straps end on TopMetal1 and are not
taken as feeds, so the VSS figure is pessimistic.

Left open
---------

The lane phase loop and the bank write clock-gate enables miss setup by up
to 0.446 ns, for the reasons in ``runs/eco_first.rst``. Useful skew on the
phase loop's capture registers, or a tighter balance of the gated branches,
would close it. The ``A_BM`` write-mask bits come from one position register
per stack, each bit of which drives 16 write-mask pins in every macro of the
stack, and the repaired branches to the far macros are still slow. Nine TCK tree pins are over the clock slew limit, and the clock tree
stage did not split their nets. The kit's extra DRC rules were not run on
this GDS.
