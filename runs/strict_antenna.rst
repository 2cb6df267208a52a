Antenna check with drivers joined on higher metal not counted
=============================================================

The sign-off ``antenna`` check and the router's ``check_antennas`` pass the
current layout. The kit's antenna deck counts as protection any diffusion on
the net, including a diode or a driver that only a higher metal joins to the
gate; while the lower metals are etched, that diffusion is not yet connected.
This reading applies the kit's antenna deck with that credit taken away: a
layer's ratio counts as protected only when a diode or driver of more than
0.16 um2 is joined to the gate at or below that layer.

``make strict-antenna`` runs it (``scripts/strict_antenna.py``). The script
builds its deck at run time in the build folder from the kit's deck under
``$PDK_ROOT`` by three text substitutions, each of which must match exactly
once, and points the deck's script folder at the kit's, so no kit file is kept
in the repository. It pins KLayout's thread count, and it fails on any
marker, on a KLayout error or time-out, and on a report that is missing or
cannot be read.

The first reading was made by hand with the same substitutions, on the GDS of
the skew-stage run of ``1e22316`` (deep mode, 2 threads, 1 h 35 min). The
script then read the clean rebuild's GDS of ``de19322``, which is the same
layout, and gave the same 36 markers in 47.3 min at 6 threads:

.. code-block:: text

   Strict antenna: .../final/final.gds, top lipari_demod, 6 threads, 47.3 min
     Ant.b_Metal3: 4 markers, first at polygon: (1666.135,2220.885;...)
     Ant.b_Metal4: 8 markers, first at polygon: (1666.135,2220.885;...)
     Ant.b_Metal5: 8 markers, first at polygon: (1666.135,2220.885;...)
     Ant.b_TopMetal1: 8 markers, first at polygon: (1666.135,2220.885;...)
     Ant.b_TopMetal2: 8 markers, first at polygon: (1666.135,2220.885;...)
   STRICT_ANTENNA FAIL: 36 markers in 5 categories on 8 gate polygons

A missing GDS gives ``STRICT_ANTENNA FAIL: no GDS`` and exit status 1.

Result
------

36 markers on 4 gates (each gate is marked on its two gate polygons and at
every layer above the first that breaks the ratio; Ant.b, cumulative metal
area over gate area, limit 200):

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - Where
     - Cumulative ratio
     - Largest layer share
   * - 1666.2, 2221.4
     - inside bank 3's macro, next to its ``A_DIN[24]`` pin (net driven by a
       placement buffer, 8 pins)
     - 210.0 from Metal3
     - Metal3 168.0
   * - 943.1, 2402.3
     - inside bank 4's macro, in its address input stage (nearest pins
       ``A_ADDR[6]`` and ``A_BIST_ADDR[6]``)
     - 214.0 from Metal3
     - Metal3 144.9
   * - 944.7, 2402.3
     - beside the one above
     - 233.5 from Metal4
     - Metal3 106.4, Metal4 58.9
   * - 564.1, 2303.0
     - an input of ``_188738_`` (``sg13g2_o21ai_1``) west of bank 4
     - 200.4 from Metal4
     - Metal4 179.4

None has a diode joined below the layer judged. Three lie within 10% of the
limit; the fourth, in bank 4's address stage, is 17% over it.

Cause and fix
-------------

The trace of the routed wires (``runs/antenna_stage.rst``) finds the cause.
The global route stage puts a diode beside every SRAM input
(``flow/groute.tcl``), and legalization moved each one beyond the macro's
40 um halo, about 50 um from its pin. The router then joined it wherever it
was cheapest, and for three of the four gates the diode and the driver reach
the Metal3 that collects the area only through short hops on Metal4. The
standard cell's input ``_188738_/B1`` has its driver joined on Metal5. Both
the kit's deck and ``check_antennas`` credit a joint on any layer, so neither
sees these gates.

The antenna stage after the skew stage moves the diodes of every such SRAM
input net into the rows under the pins and gives each standard-cell gate
traced near the ratio a diode under its wire. On a trial from the clean
rebuild's skew-stage database, this reading of the resulting GDS finds 0
markers.
