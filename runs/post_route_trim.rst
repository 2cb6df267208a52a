Post-route trim
===============

The touch-up of ``0262aba`` left setup at slow at -0.020 ns on three
endpoints in func and -0.014 ns on one in mbist, and three core pins over
their slew limit (``runs/post_route_touchup.rst``). Its repair sessions saw the
nets they changed as placement estimates, and the worst path ran through two
buffers on long routed nets (``place25786``, ``sg13g2_buf_2`` on 0.255 pF, and
the fanout group buffer ``touchup_group_1`` on 0.265 pF). The trim stage
(``flow/trim.tcl``, ``make trim`` and ``make trim2``) works on the touch-up's
routed database with its extraction and leaves the resizer out:

* ``size``, one session in func and one in mbist: each endpoint under
  +0.08 ns at slow is taken in turn, worst first. The cells of its path, the
  slowest stage first, are tried at each larger drive of their function and,
  for a buffer, without the buffer (its loads moved to its input net). A
  change stays when the endpoint gains at least 2 ps and the design's worst
  slack, total negative slack, slew and capacitance violation counts do not
  get worse, and when a merged net stays within the fanout limit of 8,
  antenna diodes aside; otherwise it is undone. The sized nets keep their
  extracted wires, so each sizing trial is judged on the routed load; a
  merged net takes a placement estimate.
* ``edit``: each SRAM input over 85% of 0.5952 ns gets a ``sg13g2_buf_4`` on
  that pin alone, as in the touch-up; each standard-cell net over 90% of the
  slew limit gets a ``sg13g2_buf_8`` beside its driver, nets held constant in
  func included, since sign-off judges their slew in the other modes. The
  resized and new cells are legalized with the others locked, and the nets
  on them lose their wires.
* The ECO's routing, antenna and report steps.

No hold repair follows the edits: a buffer ahead of an SRAM pin only adds
delay, and the sized paths are long ones. The reports at every corner show
hold. The procedures that make database edits are the touch-up's, read from
its script.

First pass, on the touch-up's layout
------------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Changes
     - Setup at slow (func), flow figures
   * - size, func
     - 5 cells resized, 5 buffers taken out, 6 endpoints taken; for
       example ``_131484_`` ``sg13g2_inv_1`` to ``sg13g2_inv_8`` on the
       ``bist_mode_after`` path (-0.020 to +0.182 ns), ``fanout36724``
       taken out on bank 2's ``write_sample[0]`` path (-0.010 to +0.953 ns),
       ``place26046`` and ``rebuffer34587`` taken out and ``place25912``
       resized on lane 0's FIR path (-0.014 to +0.130 ns)
     - -0.020 to +0.081 ns
   * - size, mbist
     - 2 cells resized, 3 buffers taken out, 4 endpoints taken
     - +0.081 ns
   * - edit
     - 44 SRAM inputs buffered (21 ``A_DIN``, 11 ``A_BIST_DIN``, 9 ``A_BM``,
       one each of ``A_ADDR``, ``A_BIST_EN`` and ``A_WEN``), one net buffered
       beside its driver (``net34372``, the constant net of the touch-up's
       record); legalization found no room for 4 of the new cells with the
       others locked and set 72 neighbours free, and 2,284 nets lost their
       wires
     - -0.036 ns, hold -0.026 ns at slow (placement estimates on the changed
       nets)
   * - route, antenna
     - 2,329 nets routed (23 min), antenna rounds of 12, 1 and 0 nets
       (44 min), no router marker
     -
   * - report
     - slew lines at slow only on the pads, which sign-off judges by their
       tables
     - -0.084 ns on 6 endpoints, TNS -0.333 ns; typical +0.720 ns, fast
       +0.936 ns; hold +0.031 (slow), +0.016 (typical), +0.006 ns (fast)

Every failing endpoint after the first pass starts at lane 0's loop register
``operand_i[0]``, whose path had +0.131 ns on the touch-up's layout. Nothing on
its first net changed, but the router gave that net a new route (58 fF before,
83 fF after), which cost its register and the buffer after it 0.16 ns; and a
buffer that the mbist session had sized up (``place25566``, ``sg13g2_buf_8`` to
``sg13g2_buf_16``) was moved in legalization, so its input net went from 9 to
20 fF and the gate ahead of it lost 0.05 ns. The 2,300 nets rerouted after
the SRAM inputs' buffers and their freed neighbours moved paths that the pass
had not touched.

Second pass, on the first pass's layout
---------------------------------------

The second pass runs the same steps on the first pass's routed and extracted
database, after renaming the first pass's buffers with the prefix ``trim1_``
(``flow/trim_names.tcl``), so that each pass can name its own.

.. list-table::
   :header-rows: 1

   * - Session
     - Changes
     - Setup at slow (func), flow figures
   * - size, func
     - 5 cells resized, 3 buffers taken out, 5 endpoints taken; lane 0's
       loop: ``place30525`` ``sg13g2_buf_2`` to ``sg13g2_buf_8`` on the
       ``operand_i[0]`` path (-0.084 to +0.003 ns), then ``rebuffer32399``
       resized and ``place25387`` and ``rebuffer35997`` taken out (+0.083 ns)
     - -0.084 to +0.081 ns
   * - size, mbist
     - 1 cell resized, 2 buffers taken out, 2 endpoints taken
     - +0.033 to +0.081 ns
   * - edit
     - 5 SRAM inputs buffered (0.509 to 0.523 ns), no net beside its
       driver; 6 cells resized and 5 added in all, moved up to 199 um in
       legalization (a pin buffer that found no room nearer); 884 nets lost
       their wires
     - +0.025 ns with the merged nets on their stale extraction, -0.038 ns
       on estimates after the edits
   * - route, antenna
     - 884 nets routed (22 min), antenna rounds of 2 and 0 nets (25 min), no
       router marker
     - -0.033 ns before the antenna round
   * - report
     - slew lines at slow only on the pads
     - -0.033 ns on 4 endpoints (lane 0's loop ``factor_i[1]`` to
       ``error_i[11]`` and ``error_i[3]``, lane 0's FIR ``operand_second[17]``
       to ``partial_q[21]`` and ``partial_q[18]``), TNS -0.085 ns, the same
       in mbist; typical +0.720 ns, fast +0.936 ns; hold +0.024 (slow),
       +0.039 (typical), +0.019 ns (fast)

Two causes keep the passes from converging:

* The edit step reroutes far more nets than it changes. The shared procedure
  that lists the changed nets (``changed_nets`` of the ECO stage) takes every
  net of a cell whose state changed, and a macro whose one input gets a
  buffer is such a cell: the four SRAMs that got the 5 pin buffers gave up
  all their nets (348 or 188 each, some shared between the macros), nearly
  all of the 884; the other changed cells have fewer than 100. The first
  pass's 44 pin buffers did the same on every SRAM, and the touch-up's 46 as
  well. Those reroutes move paths that the pass never touched. A
  macro's pins have to be compared one by one; the procedure belongs to the
  ECO stage, so its fix reruns the ECO, the touch-up and both trim passes.
* A buffer taken out is judged with its merged net on a placement estimate.
  The estimates were short: the loop path that the second pass took to
  +0.083 ns came out at -0.033 ns routed. Sizing alone, judged on routed
  wires, held its gains where the router left the nets alone.

Sign-off of the second pass
---------------------------

``make signoff`` at ``a0be792``, in the build folder of the touch-up run (the
stages up to the touch-up have the same inputs and were kept), ran both trim
passes (2 h 15 min), the finish, the GDS and the final batch (73 min):

.. code-block:: text

   SIGNOFF FAIL lipari_demod (not signed off): 28 passed; failed:
   electrical; open: slack; not applicable: frozen, rebuilt, levels, faults

   FAIL  electrical   37 of 38 items passed
     fail pending/*: nothing fails under the pending row
       lipari_demod:electrical: remove the row
   OPEN  slack        76 of 78 items passed
     fail setup/func/slow_1p08V_125C: -0.032819 ns, lane 0 loop
       factor_i[1]/Q to error_i[11]/D; 4 of 23068 endpoints miss
     fail setup/mbist/slow_1p08V_125C: -0.032819 ns, the same path
   PASS  record       22 of 22 items passed (within 2% of release 1.0's)

Every electrical item passed, and the failure is the pending row that had
nothing left under it. With the row removed, ``signoff run --only
electrical`` on the same layout passed 37 of 37 items; the full run was not
repeated. Hold is met in every mode and corner, +0.019 ns at least (fast);
DRC 0 markers, LVS 25 of 25; IR 0.49% at 102.1 mW and 0.54% at 112.2 mW
(memory BIST); 81,855 standard cells, 57.60% routed utilization, 4.943 m of
signal wire. The own scripts: handoff 14 views, xcheck 4 of 4, check-layout
all pass (1,231 hold buffers, 1.47%; scan wire 4.17%), scan-shift passes in
360 s, the tree stage's skew 0.329 ns, the routed skew 0.713 ns (fails
against 0.40 ns).

What the next run changed
-------------------------

The run of ``c9ce70d`` (below) takes the first two of these; the third
stays open:

* The trim lists the nets to reroute with a procedure of its own
  (``changed_pin_nets``): every net of a new, removed, resized or moved
  cell, and of a cell that only had pins reconnected, such as a macro with a
  new pin buffer, only the nets of those pins. The ECO stage's
  ``changed_nets`` is unchanged, since a change to its script reruns the ECO
  and the touch-up (about three hours more); the touch-up's layout therefore
  still carries the whole-macro reroutes of its own edits.
* Buffers are no longer taken out: a merged net could only be judged on a
  placement estimate. The trim sizes gates only.
* Open: the trim's SRAM input and detour buffering repeats, with other
  names, the touch-up's loops (``flow/trim.tcl`` and ``flow/touchup.tcl``),
  and its wire removal that of the ECO's repair step, as do the wire removal
  of the skew stage (``flow/useful_skew.tcl``) and of the swap trial
  (``flow/clock_swap.tcl`` at ``1e22316``); they were copied so that the
  stages before them
  kept their keys. Since ``d680808`` they are shared procedures in
  ``flow/post_route.tcl``, with the layouts unchanged.

Third run: nets rerouted pin by pin, sizing only
------------------------------------------------

``make signoff`` at ``c9ce70d``, in the build folder of the run above (the
stages up to the touch-up have the same inputs and were kept), ran both trim
passes (1 h 56 min), the finish, the GDS and the final batch. Flow figures,
setup and hold at slow in func unless named:

.. list-table::
   :header-rows: 1

   * - Session
     - Changes
     - Figures
   * - pass 1, size, func
     - 15 cells resized in 151 trials, 10 endpoints taken; for example
       ``_131484_`` ``sg13g2_inv_1`` to ``sg13g2_inv_8`` on bank 6's
       ``write_address[6]`` path (-0.020 to +0.182 ns), ``fanout36724``
       ``sg13g2_buf_2`` to ``sg13g2_buf_16`` on bank 2's
       ``write_sample[0]`` path (-0.010 to +0.587 ns), four buffers on lane
       0's ``phase[6]`` path (+0.008 to +0.089 ns). Lane 0's FIR endpoint
       ``partial_q[21]`` found no larger drive that gains
     - -0.020 ns on 3 endpoints to -0.014 ns on 1
   * - pass 1, size, mbist
     - no cell resized in 95 trials
     - -0.014 ns
   * - pass 1, edit
     - 44 SRAM inputs buffered at the pin, one net beside its driver (the
       same as in the run above); legalization found no room for 6 of the
       new cells with the others locked and set 72 neighbours free, which
       moved up to 137 um. 98 nets lost their wires and 45 are new: 143 to
       route, against 2,329 in the run above
     - -0.014 ns, hold -0.026 ns on the placement estimates of the changed
       nets
   * - pass 1, route, antenna
     - 143 nets routed (22 min, the router's passes over the whole die),
       antenna rounds of 2 and 0 nets (24 min), no router marker
     -
   * - pass 1, report
     - slew and capacitance lines at slow only on the pads
     - -0.014 ns on 1 endpoint, as judged before routing; typical +0.720
       ns, fast +0.936 ns; hold +0.047 (slow), +0.050 (typical), +0.032 ns
       (fast)
   * - pass 2, size
     - func: 9 cells resized in 272 trials, 14 endpoints taken; mbist: none
       in 232 trials
     - -0.014 ns
   * - pass 2, edit, route, antenna
     - no SRAM input or net over its margin; 9 resized cells legalized
       (moved up to 4.3 um), 20 nets routed (26 min), no antenna
     -
   * - pass 2, report
     - slew and capacitance lines at slow only on the pads
     - -0.014 ns on 1 endpoint; typical +0.720 ns, fast +0.936 ns; hold
       +0.047 (slow), +0.050 (typical), +0.032 ns (fast)

With the nets rerouted pin by pin, the routed figures equal those judged on
the extraction before routing: the first pass no longer loses what it
gained, and the second pass has almost nothing left to change. The one
endpoint left is lane 0's FIR, ``operand_second[17]`` to ``partial_q[21]``:

.. code-block:: text

   clock network delay (launch)       4.067
   data arrival                      11.946   54 gates
   clock network delay (capture)      3.655  (+8.680)
   clock reconvergence pessimism      0.262
   library setup time                -0.406   (sg13g2_sdfrbpq_1, D slew 0.222 ns)
   slack                             -0.014

Its gates are at their largest useful drive: ``_110783_``
(``sg13g2_xnor2_1``, the only size) drives 17 fF at 0.313 ns, and
``_129387_`` (``sg13g2_a21oi_2``) the register's D pin at 0.222 ns of slew,
which sets the 0.406 ns of setup time (the ``_2`` register has the same
table). Launch and capture sit at about the same nominal arrival (3.87 and
3.85 ns); the difference is the 5% derate on the two branches below their
common point.

Its sign-off, ``make signoff`` at ``c9ce70d`` (the trim passes, the finish,
the GDS and the final batch):

.. code-block:: text

   SIGNOFF OPEN lipari_demod (not signed off): 29 passed; open: slack;
   not applicable: frozen, rebuilt, levels, faults

   OPEN  slack        76 of 78 items passed
     fail setup/func/slow_1p08V_125C: -0.014374 ns, lane 0 FIR
       operand_second[17]/Q to partial_q[21]/D; 1 of 23068 endpoints miss
     fail setup/mbist/slow_1p08V_125C: -0.014374 ns, the same path
   PASS  electrical   37 of 37 items passed
   PASS  record       22 of 22 items passed

Sign-off's slack equals the flow's. Hold is met in every mode and corner,
+0.032 ns at least (fast); DRC 0 markers, LVS 25 of 25; IR 0.49% at
102.1 mW and 0.54% at 112.2 mW (memory BIST); 81,836 standard cells,
57.60% routed utilization, 4.944 m of signal wire. The own scripts: handoff
14 views, xcheck 4 of 4, check-layout all pass (1,231 hold buffers, 1.47%;
scan wire 4.17%), scan-shift passes in 390 s, the tree stage's skew
0.329 ns, the routed skew 0.711 ns (fails against 0.40 ns).

Deliberate skew on one leaf of lane 0's FIR
-------------------------------------------

The last endpoint is not a sizing problem (above). A skew stage after the
trim (``flow/useful_skew.tcl``, ``make skew``) sets clock skew by name, each
entry with its reason in the script, and stops if setup or hold at slow gets
worse or a slew or capacitance line is added. Its one entry takes the leaf
that clocks ``partial_q[21]`` and five other registers of lane 0's FIR
(``clkbuf_2_1__f_u_core.g_lane[0].u_lane.pipeline_clk_part9``, 11 um below
its driver) from ``sg13g2_buf_16`` to ``sg13g2_buf_2``. Judged on the
extraction before it was put in the flow, each master of the leaf gave:

.. code-block:: text

   master          clock pins   design WNS   partial_q[21]   least setup from   pin slew
                   at slow      at slow      at slow         the six, slow      slow / fast
   sg13g2_buf_16   4.098        -0.014       -0.014          +0.655             0.033 / 0.015
   sg13g2_buf_8    4.089        -0.019       -0.019          +0.659
   sg13g2_buf_4    4.124        +0.013       +0.021          +0.609
   sg13g2_buf_2    4.127        +0.013       +0.035          +0.587             0.101 / 0.043
   sg13g2_buf_1    4.175        +0.013       +0.106          +0.503             0.183 / 0.076

``sg13g2_buf_2`` keeps the clock pins' slew well inside the clock pin limit;
hold at the six registers' inputs stays at +0.73 ns at slow at least, and the
design's worst hold at fast stays +0.032 ns. The design's worst setup then
lies on lane 0's loop (``phasor_q[2]``, +0.013 ns). With a delay cell in the
same entry (``sg13g2_dlygate4sd3_1``, 0.59 ns later) the stage stopped as it
must (hold at slow -0.211 ns).

The stage reroutes the leaf's two nets (2 nets, no antenna); its reports at
slow read setup +0.013 ns in func and mbist, typical +0.720 ns, fast
+0.936 ns, hold +0.047 (slow), +0.050 (typical) and +0.032 ns (fast), slew
and capacitance lines only on the pads. The sign-off of this layout follows.

Sign-off of the skew stage
--------------------------

``make signoff`` at ``1e22316`` ran the skew stage, the finish, the GDS and the
final batch in a second checkout of that commit, whose build folder was a
copy of the one above (same inputs up to the trim's second pass):

.. code-block:: text

   SIGNOFF PASS lipari_demod: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

   setup at slow, func (sign-off's report):
     lane 0 loop  phase_base[6] -> phasor_q[2]            +0.0129 ns
     lane 0 FIR   operand_second[17] -> partial_q[21]      +0.0355 ns
     lane 0 loop  factor_i[1] -> error_i[11]               +0.0425 ns

``lock`` reads not applicable in that checkout, which lies outside the
project's folder, so the comparison with the locked limits found nothing to
read; ``signoff run --only lock`` in the project's own checkout, with the same
lock files, passed 2 of 2 items. Setup +0.013 ns at slow in func and mbist,
typical +0.720 ns, fast +0.936 ns; hold +0.032 ns at least (fast); clock pin
slew 67 ps at most at typical (59 ps before, the slower leaf); DRC 0 markers,
LVS 25 of 25; IR 0.49% at 102.1 mW and 0.54% at 112.2 mW (memory BIST);
81,836 standard cells, 57.60% routed utilization, 4.944 m of signal wire. The
own scripts: handoff 14 views, xcheck 4 of 4, check-layout all pass (1,231
hold buffers, 1.47%; scan wire 4.17%), scan-shift passes in 311 s, the tree
stage's skew 0.329 ns, and the routed skew 0.711 ns, which fails against
0.40 ns (``runs/routed_clock_balance.rst``) and keeps its row in
``signoff/pending``.

Clock arrival error of the placement estimates
----------------------------------------------

The routed core register skew stays at 0.710 ns at slow against 0.40 ns
(0.329 ns at the tree stage). Whether a tree stage that estimated clock wires
as they are routed could balance the routed tree was measured on the
touch-up's layout with its slow extraction
(``scripts/clock_estimate_error.tcl``): each core register's clock arrival
from the extraction against its arrival from placement estimates, with the
platform's clock wire values and three other pairs, from the upper metals'
values up.

.. code-block:: text

   extracted: 10024 registers, 3.856 to 4.566 ns (p5 3.973, p95 4.360)
   clock wire (ohm/um, pF/um)      min       p5   median      p95      max   p5-p95     skew
   platform                     -0.187    0.022    0.273    0.402    0.491    0.379    0.329
   6.5e-4, 1.3e-4               -0.484   -0.240    0.023    0.128    0.165    0.368    0.449
   1.0e-3, 1.5e-4               -0.339   -0.104    0.135    0.236    0.273    0.339    0.414
   1.5e-3, 1.6e-4               -0.225    0.005    0.225    0.346    0.378    0.341    0.343

Each pair moves the whole distribution of the error (its median from
+0.273 ns with the platform's values to +0.023 ns with the upper metals'), but
the spread of the error from register to register stays between 0.34 and
0.38 ns. That spread comes from the routes of single clock nets (detours
round the macros, the layers the router chose), which no wire value
estimates; a tree balanced to 0.33 ns on any of these estimates reads about
0.7 ns routed. A tree stage with other clock wire values alone would not meet
the 0.40 ns target after routing; that needs a balance step on the extracted
tree whose changes are judged on their own routes, with routing and
extraction in the loop.
