Core supply from the pads
=========================

The power grid stage first built the core ring on TopMetal1 and TopMetal2 with
pdngen's pad connection, and its grid check stopped the flow:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_core.u_banks.g_bank\[4\].u_collar.u_sram.u_macro/VDD! ...
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FLOW ERROR: VDD grid check failed: PSM-0069

pdngen had drawn no strap between the ring and any supply pad. The kit's
supply pads carry VDD and VSS only in their ring rails (VDD at 140 to 158 um
and VSS at 160 to 178 um from the bond edge), and their only pin edge faces
the bond pad, so there was nothing facing the core for pdngen to reach. The
SRAM pins and the Metal1 rails were reported as unconnected because the whole
net had no feed.

The stage now draws a 60 um strap from each core supply pad's rail to its own
ring. The VDD ring is outside the VSS ring, so every strap is drawn on the
layer that crosses the other net's ring segment, and TopVia2 arrays join it
where it changes layer. Each pad gets a VDD or VSS terminal on its rail, so
the grid is fed from the pads alone.

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - VDD
     - PSM-0069, ring and SRAM pins unfed
     - all shapes connected
   * - VSS
     - not reached
     - all shapes connected

The keep-out's TopMetal1 routing blockage also stopped pdngen's TopMetal1
straps at its edge, so only the TopMetal2 straps crossed it. The stage now
lifts that one blockage while pdngen runs and puts it back afterwards. The
floorplan check counts 13 TopMetal1 and 14 TopMetal2 straps over the keep-out
and no supply shape below TopMetal1.

The check runs with ``-floorplanning``, so it covers the grid, the pads and the
macros but not the standard cells, which are legal only after detailed
placement. 127 PDN-0110 warnings remain, where a TopMetal1 strap next to a
macro's west edge has no room for its Metal1 via stack. The straps' spacing
and via rules are not checked yet (no DRC run).
