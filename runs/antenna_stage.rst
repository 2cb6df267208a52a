Antenna stage: diodes joined at the collecting layer
====================================================

The strict antenna reading (``runs/strict_antenna.rst``) found 4 gates over
the ratio of 200 on the clean rebuild's GDS, which the sign-off ``antenna``
check passes. This record traces their cause in the routed wires and
describes the stage that fixes it (``flow/antenna.tcl``, ``make antenna``),
run after the skew stage.

Trace
-----

The stage traces every routed net layer by layer, as the metals are etched.
At each layer a gate's part of the net holds that layer's metal, its gates
and any diffusion (a diode or a driver) joined through the layers so far. A
layer's ratio is its metal area over the part's gate area, or 0 where
diffusion is joined, and the ratios add up as in the kit's deck. Gate and
diffusion areas come from the LEF views. The trace reads slightly under the
deck, because it leaves out the via landing pads and line ends: 199.6 against
210.0 at bank 3's ``A_DIN[24]`` and 199.7 against 200.4 at ``_188738_/B1``.
Inside the macros' address stage it reads about half the deck's figure (126.6
and 91.8 at bank 4's ``A_BIST_ADDR[6]`` and ``A_ADDR[6]``, against 233.5 and
214.0 for the two gates next to those pins), because the gates there are
smaller than the LEF's gate area of 0.20 um2. The SRAM inputs are therefore
judged by the layer at which diffusion joins them, not by the traced ratio.

On the skew stage's database of the clean rebuild, the 3,152 SRAM inputs had
diffusion joined at these layers:

.. list-table::
   :header-rows: 1

   * - Diffusion joined at
     - SRAM inputs
   * - Metal2
     - 532
   * - Metal3
     - 1,749
   * - Metal4
     - 764
   * - Metal5
     - 107

The worst net, ``net31964``, drives ``A_DIN[24]``, ``A_DIN[40]`` and
``A_DIN[56]`` of bank 3. From ``A_DIN[24]`` its route rises 32 um on Metal2
and then runs 250 um on Metal3 to ``A_DIN[40]`` and 83 um west. The driver
(``place31965``) and the diodes of the two pins (``sram_diode_1110``,
``sram_diode_1119``) reach that Metal3 only through short hops on Metal4, so
while Metal3 is etched the two gates collect it with nothing to discharge
them. The global route stage placed each diode beside its pin's footprint,
and legalization put it beyond the 40 um halo, about 50 um from the pin, where
the router joined it wherever it was cheapest. The diode of ``A_DIN[56]``
happened to join on Metal2. The kit's deck and ``check_antennas`` both credit
a diode joined on any layer, so neither sees this.

Fix
---

The stage applies two rules, and the last step checks them:

1. Every net with an SRAM input whose diffusion joins above Metal2 has the
   diode of each of its SRAM inputs moved into the rows next to the macro's
   pin edge, right under the pin's Metal2 track. The halo's placement
   blockage is taken out for this, since no later step places cells, and
   diodes of dense pins stack in the rows further out. A pin that had no
   diode of its own (a pin buffer of the touch-up or trim drives it) gets a
   new one.
2. Every standard-cell gate traced at 180 or more (90% of the ratio, for the
   trace's error) whose diffusion joins above its first collecting layer
   gets a diode in the nearest free site under its pin's track. A diode in
   the gate's own row is joined across on Metal3, so a site aside costs two
   rows.

The diodes' nets are routed and extracted. The slew and capacitance that the
diodes add are then repaired with the trim's edits: a buffer beside each SRAM
input over 85% of its limit, which takes the pin's diode along to its new
net, and a strong buffer beside the driver of each standard-cell net over 90%
of the slew limit or over its capacitance limit. Hold is repaired at every
corner in func, shift and capture, because the SRAM inputs' new routes are
shorter (bank 9's ``A_BIST_ADDR[4]`` fell to -0.014 ns at slow in the first
trial), with only the nets of the changed pins rerouted. A gate that still
breaks rule 2 on its routed wires then gets a second diode in a free site
under a vertical stretch of the wire that it collects on, nearest the gate
(or in the nearest free site when there is none). The ECO's routing, antenna
and report steps follow, and a last trace fails the stage if a gate still
breaks rule 2.

Trials
------

The stage was built in trials on a copy of the clean rebuild's skew-stage
database (``de19322``), each from that database:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
   * - first, rule 1 on the failing pins only, std-cell diodes legalized
       next to the gate
     - setup +0.013 ns, but hold at slow -0.014 ns (bank 9's
       ``A_BIST_ADDR[4]``) and at fast +0.003 ns. One gate still broke rule 2.
       A_DIN[56] of bank 3, which had been fine, was joined on Metal4 once its
       net was rerouted for its neighbours, so rule 1 now takes every SRAM
       input of a net.
   * - second, hold repair added
     - hold at fast +0.047 ns, at slow +0.058 ns. The scan enable input of a
       clock gate in lane 1's fetch (202.0) still broke rule 2: its diode
       sat in the gate's own row and was joined across on Metal3.
   * - third, the stage of ``4760099``, then the second diode of
       ``66d6891`` and a route
     - 0 gates break rule 2 (the scan enable input got a diode under its
       Metal2 wire, and ``_159904_/A``, at 182.1 after its net was rerouted,
       one in the nearest free site). Sign-off on its final database:
       ``placement``, ``antenna``, ``routing``, ``grid``, ``macros`` and
       ``slack`` pass (setup +0.013 ns, hold +0.046 ns), but ``electrical``
       fails: 14 SRAM inputs of bank 9 at 0.62 ns against 0.5952 ns and the
       BIST address bit 2 at 358 fF against 300 fF, both from the diodes'
       load. The electrical repair was added for that. The strict reading of
       its GDS finds 0 markers (``STRICT_ANTENNA PASS: 0 markers``, 52.1 min
       at 7 threads).
   * - fourth, the stage of ``bf0b0db``
     - see below

Fourth trial
------------

The stage of ``bf0b0db`` ran through ``make antenna`` in 45 min (on a loaded
machine), from the clean rebuild's skew-stage database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - diodes
     - 1,545 SRAM input nets, 2,226 diodes moved under their pins and 568
       added; 45 standard-cell gates given a diode; 1,584 nets rerouted
   * - electrical repair
     - 58 SRAM inputs buffered (most on bank 9, up to 0.621 ns), 3
       standard-cell nets buffered at the driver, the BIST address bit 2
       among them
   * - hold repair
     - 64 buffers in func (19 at slow, 4 at typical, 41 at fast); shift and
       capture needed none
   * - second diodes
     - 8 gates, among them the scan enable input of lane 1's clock gate
       (202.0) and clock gate enables in lane 0's fetch. Six of them traced
       at 330 to 430 at this step, far above their figures before the
       electrical and hold repairs, on nets whose drivers those repairs had
       changed. Why their routed wires read so high there is not traced; the
       final trace and sign-off ``routing`` pass on the result.
   * - routing and antennas
     - ``check_antennas`` found 2 nets after routing, repaired with 3
       diodes, then 0; the router left 0 markers

The SRAM inputs' diffusion now joins them at these layers, against the 532,
1,749, 764 and 107 before:

.. list-table::
   :header-rows: 1

   * - Diffusion joined at
     - SRAM inputs
   * - Metal2
     - 2,841
   * - Metal3
     - 260
   * - Metal4
     - 46
   * - Metal5
     - 5

The 311 inputs still joined above Metal2 trace at 61.3 or less (bank 6's
``A_BIST_BM[48]``), so rule 1 is not met for them, although their ratio is
low. Their diodes stack in rows further from dense pins or sit a site aside,
and the router joined them on Metal3 or above. Read with the smaller gates of
the address stage (half the LEF's area), they would still be under 125. No
gate breaks rule 2 (the highest traced is 179.7, ``place29778/A``).

The stage's reports, with the extraction at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Skew stage (clean rebuild)
     - Antenna stage
   * - setup at slow, func and mbist
     - +0.013 ns
     - +0.013 ns
   * - hold at slow
     - +0.047 ns
     - +0.049 ns
   * - hold at typical
     - +0.050 ns
     - +0.062 ns
   * - hold at fast
     - +0.032 ns
     - +0.047 ns
   * - slew and capacitance lines at slow (flow limits)
     - 24 and 24
     - 24 and 24

The finish and the GDS followed, and the sign-off command's layout and timing
checks ran on the result (``signoff run --only
placement,macros,grid,routing,antenna,slack,electrical``):

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  routing      5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Clean rebuild
     - Fourth trial
   * - setup at slow
     - +0.012888 ns
     - +0.012981 ns
   * - hold (worst, fast)
     - +0.031729 ns
     - +0.047077 ns
   * - standard cells placed
     - 81,836
     - 82,585
   * - cell area
     - 1,386,929 um2
     - 1,392,283 um2
   * - utilization (routed)
     - 57.60%
     - 57.70%
   * - wire length
     - 4.944 m
     - 4.914 m

The placement check passes with diodes in the former halos, since the rows
run under them. The wire is shorter because the diodes now sit at their pins.

The strict antenna reading of the trial's GDS (``make strict-antenna``'s
script, 8 threads) finds no marker, against 36 markers on 4 gates for the
clean rebuild's GDS:

.. code-block:: text

   Strict antenna: .../final/final.gds, top lipari_demod, 8 threads, 45.2 min
   STRICT_ANTENNA PASS: 0 markers

DRC, LVS, the IR drop and the project's own scripts were not run on the
trial. The release run's ``make signoff`` runs them on the same stage.
