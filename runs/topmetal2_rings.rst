TopMetal2 ring spacing (TM2.bR)
===============================

Rule
----

The kit's design rules (section 5.25, TopMetal2) hold a recommended rule,
TM2.bR: the space between TopMetal2 lines is at least 5.0 um where at least
one of them is wider than 5.0 um and their parallel run is more than 50.0 um.
The sign-off command's rule deck does not check it: its ``drc`` item passes
the release 1.2 GDS with 0 markers on 591 rules.

Finding on release 1.2
----------------------

The core ring is 10 um wide on TopMetal1 (the west and east sides) and on
TopMetal2 (the south and north sides), VSS inside and VDD outside. In release
1.2 both pairs stood 4.0 um apart (``grid_ring_spacing`` 4.0). On TopMetal2
that is a wide line beside another for the whole side, 2,572.48 um, so TM2.bR
is broken twice, once on each side:

.. code-block:: text

   lipari_demod:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than
   5.0 um, over a run of more than 50.0 um, is 5.0 um'
   at (1694.40, 422.26) and (1694.40, 2571.50)

Each marker is the centre of the 4.0 um gap: on the south side between the
VDD ring (y 410.26 to 420.26 um) and the VSS ring (424.26 to 434.26 um), on
the north side between VSS (2,559.50 to 2,569.50 um) and VDD (2,573.50 to
2,583.50 um), both from x 408.16 to 2,980.64 um. TopMetal1 has no such rule
(TM1.b, 1.64 um, is met).

The check
---------

The kit's TopMetal2 table checks TM2.bR as the separation between the
TopMetal2 drawing and its part wider than 5.0 um. With KLayout 0.30.8 that
separation gives no marker when both layers come from one drawing: run through
the kit's runner (``run_drc.py --table=topmetal2``, recommended rules on) on
two 10 um lines 4.0 um apart over 200 um, the table logs ``Executing rule
TM2.bR`` and reports nothing. The project therefore checks the rule with its
own deck, ``scripts/topmetal2_wide_space.drc``: every TopMetal2 space or notch
under 5.0 um with a parallel run of more than 50.0 um, kept where it touches a
line wider than 5.0 um. ``scripts/topmetal2_wide_space.py`` runs it and fails
on any marker, on a KLayout error or time-out, and on a report that is missing,
unreadable or without the TM2.bR category.

``tests/topmetal2/run.sh`` (in ``make units``, so in CI) runs it on five
layouts that ``tests/cases/topmetal2/make_cases.py`` writes. It fails, with
one marker each, on two 10 um lines 4.0 um apart over 200 um and on a 10 um
line 4.0 um from a 4 um line over 200 um; it passes at 5.0 um, on a 40 um run
and between two 5 um lines 2.0 um apart.

``make topmetal2`` runs the check on the final GDS, in the sign-off batch.
``make topmetal2-grid`` (in CI) runs it on the power grid stage: the stage's
DEF streamed with the cells' LEF abstracts (``scripts/grid_gds.py``), so the
rings, straps, pad fingers and their vias are judged before placement, and the
pads' own TopMetal2 only as far as their abstracts show it.

Repair
------

``grid_ring_spacing`` is now 4.0 um on TopMetal1 and 5.0 um on TopMetal2
(``2896d19``). The outer VDD ring moves 1 um outwards on the south and north
sides and the TopMetal1 rings grow by 1 um at their ends; the pad fingers
follow the ring (one VDD pad on the west side and one on the east side get
fingers of 14.32 and 17.41 um in place of 13.82 and 17.08 um, since the
TopMetal1 rings they reach are longer). The core, the
rows and the stripes are unchanged, and the ring stays 8 um outside the core.

Readings
--------

``make topmetal2-grid``, on the grid stage of each commit, 2026-12-28:

.. list-table::
   :header-rows: 1

   * - Grid stage
     - TopMetal2 polygons
     - TM2.bR markers
   * - ``a127f99`` (release 1.2)
     - 4,167
     - 2, at (1694.40, 2571.50) and (1694.40, 422.26), the two of the finding
   * - ``0261a07`` (the repair)
     - 4,177
     - 0

``make topmetal2`` on the final GDS, 2026-12-28:

.. list-table::
   :header-rows: 1

   * - Final GDS
     - TopMetal2 polygons
     - TM2.bR markers
   * - release 1.3 (the repair, built at ``8626b20``)
     - 6,134 (199 wider than 5.0 um)
     - 0

The repaired layout
-------------------

The grid change reruns every stage from placement on. The layout of the
repair was rebuilt from synthesis in one build folder, with the flow inputs
of ``2896d19``: synthesis to the second trim pass from 10:44 to 15:47 UTC on
2026-12-28, and the antenna stage, the third trim pass, the finish and the
GDS from 16:37 at ``8626b20``, whose stage keys equal those of ``2896d19``
(the commits between add checks and documents only). The sign-off batch ran
at ``8626b20`` on that build folder:

.. code-block:: text

   make -k -j 6 SIGNOFF="signoff run signoff/lipari_demod.toml --record" \
       handoff signoff-full strict-antenna scan-shift xcheck check-layout \
       check-keepout clock-tree-report clock-tree-report-routed \
       congestion-map layout-render topmetal2 topmetal2-grid
   make signoff-ir-mbist

It printed, of the repair:

.. code-block:: text

   TOPMETAL2 PASS: 0 TM2.bR markers in lipari_demod, 6134 TopMetal2 polygons, 199 wide, 0.3 min
   SIGNOFF PASS lipari_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On the final GDS the TopMetal2 rings lie at y 409.26 to 419.26 um (VDD) and
424.26 to 434.26 um (VSS) on the south side, and 2,559.50 to 2,569.50 um
(VSS) and 2,574.50 to 2,584.50 um (VDD) on the north side: 5.0 um apart on
both sides (read with KLayout from the merged TopMetal2 shapes across
x = 1,694.4 um).

Every sign-off figure equals that of release 1.2 at the precision the
sign-off reports it: setup +0.034 ns at slow in func and mbist, +0.658 ns at
typical, +0.918 ns at fast; hold +0.037 ns at least; 83,032 standard cells,
routed utilization 57.87%; 4,933,837 um of signal wire on Metal2 to Metal5;
0 router markers; DRC 0 markers on 591 rules with density, LVS 25 of 25;
static IR drop 0.51% at 102.8 mW (slot-end peak) and 0.55% at 112.7 mW
(memory BIST, ``make signoff-ir-mbist``, which prints SIGNOFF PARTIAL as it
runs only ``power`` and ``ir``). The project's own checks read as on release
1.2: strict antenna reading 0 markers (302 SRAM inputs joined above Metal2,
47.8 at most), scan shift of the final netlist passes, 16 chains of 640 to
641 flops, scan wire 4.31%, hold buffers 1.62%, keep-out clean. The routed
core register skew is 0.781 ns at slow, and ``make clock-tree-report-routed``
fails on it as on release 1.2 (the one pending row). The ring moves only
supply shapes outside the core, so placement, the trees and the signal
routes come out as before.

This layout is release 1.3 (tag ``v1.3``, ``0c262b1``). At that commit, on
the same build folder (equal stage keys, so no stage was rebuilt), ``make -k
signoff-full topmetal2`` printed the same TOPMETAL2 line and, with the
``record`` item comparing the run's figures against ``runs/signoff.csv``
(22 of 22 within 2%):

.. code-block:: text

   SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2's GDS keeps the two markers.
