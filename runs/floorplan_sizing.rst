Floorplan sizing for 53% utilization
====================================

The floorplan stage sizes the core from the synthesized cell area, with every
flop counted at its scan twin's area, plus the twelve macros, at 53%
utilization and an aspect ratio of 1.19. The first placement of the full core
came out at 54.2%, outside the 53% +-1 that the floorplan check allows.

The cause is placement repair. ``repair_design`` after global placement, and
the virtual repair inside timing-driven placement, added about 7,400 buffers,
or 5.5% of the standard cell area, on top of the area that sized the core.

The fix adds a repair allowance of 5.5% to the standard cell area when the core
is sized (``repair_allowance`` in the flow settings), measured on this run.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Core (mm2)
     - Standard cells
     - Utilization
   * - without allowance
     - 2,475.36 x 2,079.00
     - 5.146
     - 66,552
     - 54.2%
   * - with 5.5% allowance
     - 2,502.24 x 2,101.68
     - 5.259
     - 66,713
     - 53.05%

The core is 14% larger than the planned 4.6 mm2 because the logic is larger
(see the first synthesis record). The die is 3,382.56 x 2,986.20 um. With this
core the west and east pad rows have 28 slots each for their 27 pads, and the
north and south rows 33 slots for 8 and 16 pads. A core much smaller than this
overflows the west and east rows, and the pad script stops (seen on a small
netlist: 23 slots for 27 pads).

The allowance holds only while the repair adds about the same share. Clock
tree and timing repair will add more area after this stage, which the 53%
target does not cover.
