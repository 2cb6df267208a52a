Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` was run on the placed database and on a copy
in which bank 0 (row N1, R0, pins down to the band) was turned to MX in place,
so that its pins face bank 2 in row N2.

.. code-block:: text

   PASS utilization            53.05% of the core, target 53% +-1
   ...
   FAIL macro_orientation      pins facing a macro or the core edge: {u_core.u_banks.g_bank\[0\].u_collar.u_sram.u_macro MX}
   ...
   check_floorplan: FAILED, 1 checks failed

It exits with 1 on the copy and with 0 on the placed database. The flow's own
macro check stops on the same copy:

.. code-block:: text

   MACRO ERROR: u_core.u_banks.g_bank\[0\].u_collar.u_sram.u_macro faces its pins to u_core.u_banks.g_bank\[2\].u_collar.u_sram.u_macro
   FLOW ERROR: 1 macro placement faults

The first run of the check on the placed design also failed, on a real fault:
``repair_design`` had dropped one buffer (``place29122``) into the keep-out.
The placement stage now legalizes after repair and stops on any instance in
the keep-out.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - placed database, before legalization
     - FAIL keepout_empty (1 buffer inside)
   * - placed database, legalized
     - all 12 checks pass, chains skipped
   * - copy with bank 0 flipped
     - FAIL macro_orientation, exit 1

The flow's constraint checks were tried the same way: an SDC naming a pin
that does not exist stopped at STA-0363, and one without the soft-bit output
delays stopped with 22 untimed endpoints. The scan chain check is not written
yet, because the chains are stitched after placement.
