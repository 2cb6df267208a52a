Post-route stages of the current layout
=======================================

After the post-route touch-up (``runs/post_route_touchup.rst``), the physical
flow of the current layout runs two more stages on the routed database, the
trim and the skew stage. Their steps, with the figures of each pass, are
recorded in ``runs/post_route_trim.rst``.

Trim
----

The trim (``flow/trim.tcl``, ``make trim`` and ``make trim2``) runs in two
passes on the touch-up's routed database with its extraction. On each path
under +0.08 ns at slow, first in func and then in mbist, it sizes gates up
and judges each trial on the extracted wires. It then buffers each SRAM input
over 85% of its slew limit at the pin, and each standard-cell net over 90% of
its limit beside the driver. Nets held constant in func are included, because
sign-off judges their slew in the other modes.

Since ``c9ce70d`` the trim reroutes only the nets whose pins changed. A macro
that gets a pin buffer gives up that pin's net and keeps its other nets, and
the first pass now routes 143 nets where it routed 2,329 before. The trim also
takes no buffer out, because a merged net could only be judged on a placement
estimate. With both changes the routed figures equal those judged before
routing.

Skew stage
----------

The skew stage (``flow/useful_skew.tcl``, ``make skew``) sets clock skew by
name, and the script gives the reason for each entry. Its one entry changes
the leaf buffer of six registers of lane 0's FIR from ``sg13g2_buf_16`` to
``sg13g2_buf_2``, which clocks them 0.029 ns later at slow. The entry serves
the one endpoint that the trim left at -0.014 ns (``operand_second[17]`` to
``partial_q[21]``), whose gates were already at their largest useful drive.
Only the leaf's two nets are rerouted.

Sign-off runs
-------------

After release 1.0, each ``make signoff`` ran in a build folder that kept the
stages whose inputs had not changed:

* at ``0262aba`` (touch-up), in the build folder of the release run, which
  kept the stages up to the ECO
* at ``a0be792`` (trim), in the build folder of the touch-up run, which kept
  the stages up to the touch-up
* at ``c9ce70d`` (trim with pin-wise reroutes), in the build folder of the
  ``a0be792`` run, which kept the stages up to the touch-up
* at ``1e22316`` (skew stage), in a copy of that folder, which kept the stages
  up to the trim's second pass

The clean rebuild at ``de19322`` then built every stage from an empty folder
(``runs/clean_rebuild.rst``). Setup is at slow in func unless stated, and hold
is the least value over every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow
     - Hold
     - Slew, capacitance and fanout
     - Verdict
   * - release 1.0 (``81c30e3``, verdict at ``db2d743``,
       ``runs/release_1_0.rst``)
     - -0.020 ns, 2 endpoints
     - +0.010 ns
     - 19 slew pins, one capacitance item, four fanout items
     - SIGNOFF OPEN, 27 passed
   * - touch-up at ``0262aba``
     - -0.020 ns, 3 endpoints (-0.014 ns in mbist)
     - +0.024 ns
     - 3 slew pins
     - SIGNOFF OPEN, 28 passed
   * - trim at ``a0be792``
     - -0.033 ns, 4 endpoints
     - +0.019 ns
     - met, 37 of 37 items once the pending row was removed
     - SIGNOFF FAIL, 28 passed (failed on the pending row of
       ``electrical``, slack open)
   * - trim at ``c9ce70d``
     - -0.014 ns, 1 endpoint (lane 0's FIR)
     - +0.032 ns
     - met
     - SIGNOFF OPEN, 29 passed, slack open
   * - skew stage at ``1e22316``
     - +0.013 ns in func and mbist
     - +0.032 ns
     - met
     - SIGNOFF PASS, 29 passed
   * - clean rebuild at ``de19322``
     - +0.013 ns in func and mbist
     - +0.032 ns
     - met
     - SIGNOFF PASS, 30 passed

The clock pin slew and the static IR drop of both cases, which were open in
the second pass, pass from release 1.0 on.

Sign-off of the current layout
------------------------------

The run at ``1e22316`` was made in a checkout outside the project's folder,
where ``lock`` read not applicable and 29 checks passed. In the clean clone at
``de19322`` the locked limits are compared as well, and every figure equals
that of ``1e22316``:

.. code-block:: text

   SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The pending row ``clock_skew`` does not enter the verdict. The rest of the
batch on the current layout gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - DRC, LVS
     - 0 markers, 25 of 25 items
   * - static IR drop
     - 0.49% at 102.1 mW, and 0.54% at 112.2 mW in memory BIST
   * - ``make scan-shift``
     - passes, in 311 s at ``1e22316`` and in 176 s in the clean rebuild
   * - ``make handoff``
     - 14 views
   * - ``make xcheck``, ``make check-layout``
     - 4 of 4, and passes
   * - ``make clock-tree-report-routed``
     - fails, core register skew 0.711 ns at slow against 0.40 ns

The routed skew is the one failure of the batch, and ``make signoff`` ends
with an error because of it. The kit's extra DRC rules were not run on this
layout. The strict antenna reading of its GDS (``runs/strict_antenna.rst``)
is a diagnostic outside the batch and finds 4 gates over the ratio.
