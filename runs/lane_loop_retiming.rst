Lane phase loop retiming trial
==============================

After the repair at global route (``runs/global_route_repair.rst``), lane 0's
phase loop led the slow corner: ``factor_i`` to ``error_i[11]`` at -0.90 ns,
``raw_i[10]`` at -0.76 ns and lane 1's ``error_i[9]`` at -0.67 ns. The loop
shares one complex multiplier over the four cycles of a symbol, and each of
its three products has one cycle. This trial shortened the multiplier without
moving any function between cycles, so that the lane stays bit-exact to its
model with the test vectors unchanged. It was run to global route and is not
in release 1.0.

Cause
-----

``lane_loop`` alone, synthesized with the flow's settings and timed at 8.68 ns
without wires, has its worst path from ``factor_i[1]`` to ``phase_error[8]``
at 6.30 ns:

.. list-table::
   :header-rows: 1

   * - Section
     - Delay (ns)
   * - clock to Q and factor fan-out
     - 0.54
   * - Booth digit encoding and digit fan-out
     - 0.70
   * - row bit
     - 0.26
   * - carry-save tree of 14 summands (ten XOR levels)
     - 2.28
   * - carry-propagate adder
     - 2.15
   * - saturation and fan-out, setup
     - 0.56

Yosys reduces each output's sum with its own carry-save tree. Inside the
whole lane the mapped paths showed chains of twenty and more NAND gates,
which the wires of the placed chip then lengthen to 7.9 ns after the tree and
8.8 ns at global route. These figures move by 0.3 to 0.7 ns between
syntheses, because ABC maps the same logic differently in another context.

Change tried
------------

* The factor registers hold the five radix-4 Booth digits of each factor
  (15 bits in place of 10), encoded before the register. The reset value
  encodes to zero.
* The multiplier takes its rows from the stored digits, places the carry-in
  of each negated row in the free column below the next row (13 summands an
  output), and reduces them in five explicit carry-save levels ahead of one
  final adder.

A variant that also registered the partial-product rows was faster alone but
made the rows' load path critical in the chip (-0.38 ns after the tree) and
cost 21,000 um2 a lane. It was dropped.

Checks
------

* Equivalence of the new loop to the old one: the miter proof did not finish
  in 900 s, and a bounded search from reset reached only two cycles in 300 s,
  so equivalence is not proved. A Verilator co-simulation of the old and new
  loop with random cycle codes, loads and resets compared every output twice
  a cycle over four seeds of 25 million cycles without a mismatch. A copy
  with one Booth carry-in shifted by a column failed both the bounded search
  and the co-simulation.
* Lane unit bench (3 runs) and the top-level bench (12 runs) pass.

Figures
-------

Slow corner, func mode. The baseline is the flow of ``81c30e3`` rebuilt from
the same synthesis settings, which reproduces the tree stage of run F.

.. code-block:: text

   stage                         baseline                  retimed loop
   lane_loop alone, worst slack  +1.92 (phase_error)       +3.15 (phase_error)
   tree stage WNS / TNS          -0.114 / -0.273           +0.043 / 0
     lane 0 error_i              -0.114                    +0.279
     lane 0 raw_i                +0.066                    +0.385
     lane 1 error_i              +0.076                    +0.063
   global route WNS / TNS        -0.889 / -39.2 (release)  -0.911 / -36.2

At global route ``error_i`` and ``raw_i`` left the ten worst endpoints. The
worst is now lane 1's FIR (``partial_q``, -0.91 ns), then lane 1's
``phase_error`` (-0.66 ns) and the phasor lookup into the factor digits
(-0.63 ns). Several loop endpoints were repaired to only +0.04 to +0.06 ns at
the tree stage, below the 0.2 ns that routing takes away.

Left open
---------

The retiming moves the loop's limit but does not move the chip's worst slack,
because the lane's FIR is as slow. It is not adopted: the equivalence proof is
undecided, and the change has had no review of its own. The next step is the
FIR's partial sums together with the phasor lookup, which sits between the
phase update and the factor register in the same cycle.
