First synthesis of the full core
================================

The full core was synthesized in the flow's ORFS stage at the real clock
(8.68 ns, mapped against the slow corner with the area script of ABC) as soon
as ``lipari_core`` elaborated. ``make synth`` ran in about a minute.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - cells in the netlist, pads and macros excluded
     - 110,007
     - 1,423,364
   * - of which ABC buffers (``buf_1`` to ``buf_16``)
     - 56,966
     - about 539,100
   * - logic cells without the ABC buffers
     - 53,041
     - about 884,300
   * - flops (all ``sg13g2_dfrbpq_1``)
     - 9,699
     - 475,142
   * - clock gates (``sg13g2_slgcp_1``)
     - 130
     - 4,010
   * - macros and pads
     - 12 and 78
     -

The floorplan stage removes 56,987 buffers and inserts 6,085 tie cells (one
for each flop without a reset and each other constant pin), which gives
1,068,899 um2 of standard cells once every flop is counted at its scan twin's
area. Scan replacement then swaps the 9,699 flops for ``sg13g2_sdfrbpq_1``.

The logic is about 1.7 times the planned 32,000 cells, and the standard cell
area is 1.07 mm2 against the planned 0.8 mm2. The placed design has 66,713
standard cells, which is over the sign-off ceiling of 64,000 cells that the
limits set, so the RTL must shrink or the ceiling must be reviewed before
routing. The flops alone are 45% of the standard cell area.

Not checked: equivalence of the netlist to the RTL, and the ABC speed script,
which the kit's notes report as slower.
