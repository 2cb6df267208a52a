First routing to GDS
====================

``make groute``, ``make droute``, ``make finish`` and ``make gds`` took the
hold-repaired database to ``build/flow/final/final.gds`` with eight routing
threads.

Global route
------------

The first global route used Metal2 to TopMetal1 with adjustments of 0.65,
0.5 and 0.15, after 3,832 diodes had been put beside the SRAM pins and the
gates that the SRAMs drive. It had no overflow. Repair at global route was
tried twice and stopped: ``repair_design`` had not finished its first pass
after 23 minutes, and ``repair_timing`` not after 7 minutes, so the stage now
routes and repairs antennas only.

The detailed route on those guides reached 4,693 markers after two passes and
was still at 140 after fifteen, each pass then taking about seven minutes. The
markers lay over banks 0, 2 and 6 on TopMetal1 and Metal4, where signal wires
met the macro grid's TopMetal1 straps and the SRAMs' Metal4 supply pins.
Signals were then kept to Metal2 to Metal5, where global route had used 7% of
Metal4 and Metal5.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          513474        144165           28.08%             0 /  0 /  0
   Metal3          915135        254105           27.77%             0 /  0 /  0
   Metal4         1246492        100937            8.10%             0 /  0 /  0
   Metal5         1557013        151451            9.73%             0 /  0 /  0
   Total          4232114        650658           15.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6159276 um

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Signals on Metal2 to TopMetal1
     - Signals on Metal2 to Metal5
   * - 0
     - not kept
     - 21,214
   * - 1
     - 4,693
     - 4,405
   * - 3
     - 
     - 75
   * - 5
     - 
     - 0
   * - 15
     - 140, stopped
     -

Check_antennas then found 24 nets, 2 after the first repair and none after
the second. The whole stage took 58 minutes. The routed signal wire is
4,664,213 um (Metal2 1.11 m, Metal3 1.78 m, Metal4 0.70 m, Metal5 1.07 m) with
533,334 vias.

Timing at global route
----------------------

The global-route estimate reads -2.80 ns at the slow corner on the BIST data
inputs of the SRAMs (``A_BIST_DIN``). One sequencer register drives all 704
of them through a chain of ``sg13g2_buf_1`` cells with fanout 15 that
placement repair built by fanout alone. On Metal2 to TopMetal1 the same path
read -1.60 ns. The soft-bit outputs read -0.02 ns. The fix belongs in the RTL
(a data register in each collar), or in repair at global route once that runs
in reasonable time.

GDS
---

``flow/gds.py`` streamed the DEF with all 72 masters, 627,321 vias in 28 kinds,
the seal ring and fill, in 3 minutes 45 seconds. Fill keeps out of the
northeast keep-out except for a band along its west side on Activ, GatPoly,
Metal1 and Metal2, which the 800 um density windows need.

Not judged here: the congestion map (the router's heat map needs the GUI
session that routed), and everything that the sign-off command checks.
