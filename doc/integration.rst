Integration notes
=================

Lipari-DEMOD is a packaged part with 78 pads. This note gives what a board and
the system around it must provide and what a receiver of the soft bits must
expect. The pins and their formats are in the interface document.

Pads and supplies
-----------------

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every output
is timed into a board load of 10 pF, and every input from a driver of the
strength of ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Signal
     - VDD, VSS, IOVDD, IOVSS
   * - west, south to north
     - IOVDD, VSS, ``sample_i[0]`` to ``sample_i[7]``, ``sample_tag[0]``,
       ``sample_tag[1]``, ``sample_valid``, ``sample_clk``, ``sample_slot``,
       ``sample_tag[2]``, ``sample_tag[3]``, ``sample_q[0]`` to
       ``sample_q[7]``, VDD, IOVSS
     - 23
     - 1 each
   * - east, south to north
     - IOVSS, VDD, ``soft_data[0]`` to ``soft_data[7]``, ``soft_tag[0]``,
       ``soft_tag[1]``, ``soft_valid``, ``soft_clk``, ``soft_last``,
       ``soft_tag[2]``, ``soft_tag[3]``, ``soft_data[8]`` to
       ``soft_data[15]``, VSS, IOVDD
     - 23
     - 1 each
   * - south, west to east
     - VDD, IOVSS, ``test_mode``, ``rst_n``, VSS, ``core_clk``, IOVDD, VDD,
       ``jtag_tdo``, ``jtag_tdi``, ``jtag_tck``, ``jtag_tms``,
       ``jtag_trst_n``, IOVSS, VSS, IOVDD
     - 8
     - 2 each
   * - north, west to east
     - VSS, IOVDD, VDD, IOVSS, VSS, IOVDD, VDD, IOVSS
     - 0
     - 2 each

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage
   * - VDD, VSS (core)
     - six of each
     - 1.2 V nominal, 1.08 V to 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - six of each
     - 3.3 V nominal, 3.0 V to 3.6 V

Connect all supply pads of one kind on the board. The static drop inside the
chip is budgeted at 2% of the core supply at 1.25 times the heavier of two
cases, the slot-end peak and memory BIST, which is 1.6% at the simulated
power. The board and package must keep their own share of the drop out of
that figure.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated power
     - Worst static drop
   * - slot-end peak (both lanes on 16QAM, both ports busy)
     - 102.8 mW
     - 0.51% on VSS, 0.44% on VDD
   * - memory BIST (March C- on all twelve macros)
     - 112.7 mW
     - 0.55% on VSS, 0.45% on VDD

These figures are from the sign-off of the release 1.3 layout (equal to
those of release 1.2), at the
typical corner, with all six VDD and six VSS pads feeding the grid over
their TopMetal2 straps. The analysis is static with ideal supplies at the
pads and leaves the pads' own current out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 115.2 MHz in operation, 25 MHz at most in scan test
     - the board
   * - ``sample_clk``
     - 19.2 MHz at most
     - sample source, forwarded with its data
   * - ``jtag_tck``
     - 20 MHz at most
     - tester, only while the TAP is used
   * - ``soft_clk``
     - 57.6 MHz, ``core_clk`` divided by two
     - the chip, forwarded with the soft-bit data

None of the input clocks needs a fixed phase to another. ``soft_clk`` runs
continuously while the core is out of reset.

Power-up and reset
------------------

#. Hold ``rst_n`` and ``jtag_trst_n`` low and ``test_mode`` low while the
   supplies come up.
#. Start ``core_clk`` and ``sample_clk`` once the supplies are good.
#. Release ``jtag_trst_n`` with ``jtag_tms`` high, so that the TAP stays in
   Test-Logic-Reset.
#. Release ``rst_n``. The bench holds it low for four ``sample_clk`` periods
   with both clocks running and releases it between two ``core_clk`` edges.
#. Send the configuration words for slot 0, then the first slot strobe.

``jtag_trst_n`` low at power-up is required. Without it, a TAP whose
instruction powers up as ``MBIST`` can start a BIST run when TMS is later
walked through Update-DR. The BIST enable itself is cleared by ``rst_n``, so
the datapath never starts in BIST.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - After the release
   * - ``rst_n``
     - resets the core and sample domains at once, the TAP's pending MBIST
       start request, and the BIST enable, ``done`` and ``fail``; leaves the
       TAP controller, its instruction and the MBIST register alone
     - the core domain leaves reset on the second rising edge of ``core_clk``
       and the sample domain two ``sample_clk`` edges after that; the sample
       port takes the word of the next ``sample_clk`` cycle, and drops samples
       until the first strobe
   * - ``jtag_trst_n``
     - puts the TAP in Test-Logic-Reset with IDCODE selected, clears the MBIST
       register, and stops a running BIST within four ``core_clk`` cycles;
       leaves the datapath, its registers and the banks alone
     - the TAP follows TMS from the next rising edge of ``jtag_tck``; the data
       ports see no change at all

While ``rst_n`` is low the sample port drops every word, ``soft_valid`` and
``soft_last`` are low and ``soft_clk`` is held low. If ``core_clk`` is stopped
when ``rst_n`` rises, the sample port takes nothing until ``core_clk`` has
run. A configuration word is taken as soon as the sample domain is out of
reset, and the first strobe after reset starts slot 0 with the configuration
written before it.

A BIST run overwrites the burst banks and the pilot macros and stops the
datapath. Apply ``rst_n`` after every run before you send samples again.

Port timing
-----------

The budgets hold at the pins, with the board's own skew between a forwarded
clock and its data counted by the board.

.. list-table::
   :header-rows: 1

   * - Interface
     - Launch
     - At the pins
     - Capture
   * - sample port
     - by the source, on the rising edge of ``sample_clk``
     - valid at most 23 ns after that edge, no change before it
     - by the chip, on the next rising edge of ``sample_clk``
   * - soft-bit port
     - by the chip, at the falling edge of ``soft_clk``
     - valid at least 7.0 ns before the next rising edge of ``soft_clk``, held
       at least 0 ns after it
     - by the receiver, on that rising edge
   * - ``jtag_tms``, ``jtag_tdi``
     - by the tester, on the falling edge of ``jtag_tck``
     - valid at most 20 ns after that edge, no change before it
     - by the chip, on the next rising edge
   * - ``jtag_tdo``
     - by the chip, on the falling edge of ``jtag_tck``
     - valid at most 25 ns after that edge, held until the next falling edge
     - by the tester, in that window

The soft-bit port is centre-aligned. Its data changes on the ``core_clk`` edge
at which ``soft_clk`` falls, half a ``soft_clk`` period away from the rising
edge that captures it. The 7.0 ns must cover the receiver's setup time and the
board skew between ``soft_clk`` and the data. At 20 MHz the TDO window is the
high phase of ``jtag_tck``, so a tester that samples TDO on the rising edge
needs a slower TCK.

Sample source
-------------

Send the samples of all 16 tags interleaved in time order, one word per
``sample_clk`` cycle at most, with every tag carrying 1,024 samples a slot. A
source that sends one unit after another, or that runs more than one slot
ahead of the chip's drain, loses samples, and the status words count them.
Configuration words can be sent at any time, and take effect at the next
strobe.

Soft-bit receiver
-----------------

Sort soft-bit words by ``soft_tag``, because the two lanes' bursts interleave.
A burst ends with ``soft_last``. The four status words of a slot follow its
last soft-bit word. Every burst of a slot has left within 200 us of the strobe
that ends the slot. This holds for a slot of at least 4,096 sample words that
ends after every earlier slot has left the chip, as every slot does at the air
rate.

The receiver must also expect these behaviours of the detector:

- The detector's hard-limited metric saturates at 64 and takes the earlier of
  two equal offsets, so a burst can be synchronized one sample early. This
  happened on 5 of the 43 bursts of the bench cases. The lanes still
  converge, but the amplitude estimate halves, and one 8PSK burst of the
  ``mixed`` case has 5 bit errors in the model.
- With ``SYNC_MIN`` at its reset value of 52, about 0.1% of noise-only units
  are taken as bursts (front end self test), and 1% at 48. Such a unit sends
  a full burst of soft bits and is not flagged in status word 3, so the
  receiver's own frame check must reject it. In the same self test no burst
  at 20 dB scored below 52.

Open items
----------

These items are open in release 1.3, in its sign-off or in the project's own
checks (``signoff/pending``), or were open in an earlier release, with
releases 1.0, 1.1 and 1.2 beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (sign-off)
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - setup at the slow corner
     - misses by 0.020 ns on two endpoints (bank 1's collar write register in
       func, lane 0's FIR in mbist), so 115.2 MHz is not assured at 1.08 V
       and 125 C by that margin; the typical and fast corners have 0.72 ns
       and 0.94 ns of slack
     - met, +0.013 ns in func and mbist (lane 0's phase loop), with one
       leaf of lane 0's FIR clocked 0.029 ns later by name; typical and fast
       as before. The margin is thin against the specified 0.26 ns setup
       uncertainty and 5% OCV
     - met, +0.034 ns in func and mbist (lane 0's phase loop, ``factor_i[1]`` to ``error_i[8]``), with seven clock
       leaves delayed by name; typical +0.658 ns, fast +0.918 ns. The margin
       is thin in the same way
     - as release 1.2
   * - slew, capacitance and fanout
     - 19 core pins over their slew limit at slow: one internal net at
       2.93 ns against 2.51 ns, ``A_BIST_EN`` of banks 8 and 9 at 1.25 ns
       against 1.00 ns, and 15 SRAM data, address and write-enable pins up
       to 0.66 ns against 0.60 ns; one buffer at 309 fF against 300 fF; four
       clock buffers with 16 loads against a fanout of 8
     - met
     - met
     - met
   * - core register skew after routing
     - 0.700 ns at slow against the specification's 0.40 ns; it is within
       the setup figures above, which are computed with the routed clock
     - 0.700 ns at slow (3.855 to 4.555 ns); within the setup figures above
       in the same way
     - 0.781 ns at slow (3.873 to 4.653 ns); within the setup figures above in
       the same way
     - as release 1.2
   * - TopMetal2 space beside wide lines (the kit's design rules, 5.25,
       TM2.bR; the sign-off's rule deck does not check it)
     - the 10 um VDD and VSS rings on TopMetal2 stand 4.0 um apart along
       the south and north sides, with the ring settings and core of release
       1.2 (the check was not run on this GDS)
     - as release 1.0
     - 2 markers, at (1694.40, 422.26) and (1694.40, 2571.50), where the
       rings stand 4.0 um apart
     - met: 0 markers, the rings 5.0 um apart on TopMetal2
   * - DRC extra rules
     - not run on the release GDS
     - not run on the release GDS
     - not run on the release GDS
     - not run on the release GDS
   * - antenna ratio with no credit for a driver joined only on a higher
       metal (a stricter reading of the kit's antenna deck; sign-off
       ``antenna`` passes)
     - not run
     - 0 gates over the ratio of 200. 311 SRAM inputs have their diode
       joined above Metal2, at ratios of 61.3 or less
     - 0 gates over the ratio of 200. 302 SRAM inputs have their diode joined above
       Metal2, at ratios of 47.8 or less
     - as release 1.2
   * - status records with ``MIN_SLOT`` below 4,096 words
     - as release 1.1
     - a fifth slot that ends while four ended slots wait to leave loses its
       status record, and every later status packet carries the slot before
       it until ``rst_n``. Keep ``MIN_SLOT`` at or above 4,096 with these
       releases
     - mended: such a strobe is ignored and counted in status word 2
       (interface, Slots and strobes)
     - as release 1.2
   * - slot settings with ``MIN_SLOT`` below 4,096 words
     - as release 1.1
     - when four slots start while the front end still works on the oldest
       ended slot, the fourth is demodulated with the settings of the slot
       before it, and its status packet does not show it. Keep ``MIN_SLOT``
       at or above 4,096 with these releases
     - mended: every slot keeps its own settings
     - as release 1.2
   * - scan enable between shift and capture
     - as release 1.1
     - not timed, because both scan modes held ``sample_valid`` constant.
       Change it 16 ns after a rising edge of ``core_clk``, late in the scan
       input budget, and no report shows that every scan flip-flop and clock
       gate sees it before the next edge
     - mended: timed in capture at its budget of 0 to 16 ns, setup
       +11.074 ns at slow and hold +0.481 ns at fast
     - as release 1.2
   * - fill in the keep-out
     - as release 1.1
     - Activ, GatPoly and Metal2 fill lies in bands along the keep-out's west
       and south sides, where the density step placed it. The bands' width
       and area were written only to that run's GDS log, which is not kept.
       Removing them lowers the 800 um density windows that overlap the
       keep-out
     - mended: only the TopMetal1 and TopMetal2 straps lie inside, and the
       density windows beside it meet the kit's minimum
     - as release 1.2

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout and abstract
     - ``lipari_demod.gds``, ``lipari_demod.lef``
   * - netlist
     - ``lipari_demod.v``
   * - timing model of the functional mode
     - ``lipari_demod_slow.lib``, ``lipari_demod_typ.lib``,
       ``lipari_demod_fast.lib``
   * - parasitics
     - ``lipari_demod_slow.spef``, ``lipari_demod_typ.spef``,
       ``lipari_demod_fast.spef``
   * - constraints of each mode
     - ``lipari_demod_func.sdc``, ``lipari_demod_shift.sdc``,
       ``lipari_demod_capture.sdc``, ``lipari_demod_mbist.sdc``
   * - scan chains
     - ``lipari_demod_scan_chains.json``
   * - manifest
     - ``lipari_demod_manifest.json``, with the size, checksum and source
       revision of every view

The test description covers the scan chain file, the TAP and the memory BIST.
