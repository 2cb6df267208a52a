First sign-off pass
===================

The routed database and GDS of ``runs/route_first.rst`` were judged by the
sign-off command one group at a time, each with its own ``--out``, so that the
groups ran side by side:

.. code-block:: text

   signoff run signoff/lipari_demod.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
   signoff run signoff/lipari_demod.toml --only placement,macros,grid,routing,antenna
   signoff run signoff/lipari_demod.toml --only power,ir
   signoff run signoff/lipari_demod.toml --only power,ir -D power_case=mbist -D power_from=mbist_start_ns -D power_to=mbist_end_ns
   signoff run signoff/lipari_demod.toml --only gatesim
   signoff run signoff/lipari_demod.toml --only structure,crossings
   signoff run signoff/lipari_demod.toml --only equiv,rtl
   signoff run signoff/lipari_demod.toml --only drc
   signoff run signoff/lipari_demod.toml --only lvs

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - gatesim
     - pass
     - 22 of 22 runs, synthesized and final netlist
   * - equiv
     - pass
     - final netlist proved equal to the synthesized one, test_mode = 0
   * - structure, crossings
     - pass after the configuration listed the lockup latch and each crossing
     - the first try failed on both, with 202 unlisted crossings in func
   * - placement, antenna
     - pass
     -
   * - power, ir (slot-end peak)
     - pass
     - 87.8 mW, 0.80% drop (9.6 mV)
   * - power, ir (memory BIST)
     - pass
     - 101.3 mW (76.0 mW in the macros), 1.20% drop (14.4 mV)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - 18 exceptions, one multicycle path
   * - slack
     - fail
     - setup -5.90 ns (func, mbist), hold -0.36 ns
   * - clocks
     - fail
     - soft-bit port registers 0.98 ns from the mean, clock pin slew 561 ps
   * - electrical
     - fail
     - slew up to 14.9 ns, pad outside pins at 10 pF
   * - macros, grid
     - pass
     -
   * - routing
     - fail
     - 3 supply shorts at the northwest pad-ring corner; no router marker, no open
   * - rtl
     - fail
     - 1,725 of 9,873 registers differ or are unmatched (merged and renamed in synthesis)
   * - drc, lvs
     - not ended when this record was written
     -

The memory BIST case is the heavier one for IR drop. Its power sits in the
twelve macros, which all run at once, while the slot-end peak is mostly pads,
clock and logic.

Causes
------

The worst setup paths are routed nets that placement repair sized for their
estimated length. A collar's read register drives the north read bus through
an ``inv_1`` into 491 fF and an ``a221oi_1`` into 464 fF, and the BIST data
bit goes to 704 macro inputs through a chain of ``buf_1`` cells with fanout
15. Repair at global route was dropped from the flow because it did not finish
its first pass in 20 minutes, so no repair has seen the routed wires.

The 14.9 ns slew at ``A_BIST_EN`` comes from the BIST mode register, whose 16
loads were never buffered: every mode holds it constant, and the resizer
skips constant nets. The SRAM inputs' slew of up to 11 ns comes from the 3,832
diodes placed at the SRAM edges after the last repair. The stitching and
global route stages are fixed for both at ``296e40a``, and the output pads'
outside pins are listed under ``[[timing.macro_pin]]``; none of this has been
rerun yet.

Not run: ``make signoff`` from a clean checkout, and the runs above on a
database with the fixes.
