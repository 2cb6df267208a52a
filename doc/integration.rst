Integration notes
=================

Lipari-DEMOD is a packaged part with 78 pads. This note lists what a board and
the system around it must provide. The pins and their timing are in the
interface document.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage
   * - VDD, VSS (core)
     - six of each, at least one of each on every side
     - 1.2 V nominal, 1.08 V to 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - six of each
     - 3.3 V nominal

All supply pads of one kind must be connected on the board. The static drop
inside the chip is budgeted at 2% of the core supply at 1.25 times the heavier
of the slot-end peak and memory BIST, so the board and package must keep their
own share of the drop out of that figure.

Clocks
------

``core_clk`` must run at 115.2 MHz in operation and at 25 MHz at most in scan
test. ``sample_clk`` comes from the sample source with its data and may stop
between slots. ``jtag_tck`` runs only when the TAP is used. None of the three
needs a fixed phase to another. ``soft_clk`` is forwarded with the soft-bit
data, so the receiver captures ``soft_data``, ``soft_tag``, ``soft_valid`` and
``soft_last`` on its rising edge.

Reset and power-up
------------------

You must hold ``jtag_trst_n`` low from power-up until the supplies are good,
so that the TAP starts in Test-Logic-Reset. Without it, a TAP whose instruction
powers up as ``MBIST`` can start a BIST run when TMS is later walked through
Update-DR. The BIST enable itself is cleared by ``rst_n``, so the datapath never
starts in BIST.

Hold ``rst_n`` low for at least four ``core_clk`` cycles. The sample port
accepts words from the second ``sample_clk`` edge after the core domain has
left reset. The first strobe after reset starts slot 0, so send the
configuration words for slot 0 before that strobe.

A BIST run overwrites the burst banks and the pilot macros. Apply ``rst_n``
after every run before you send samples again.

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
that ends the slot.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are written
from the routed database, which does not exist yet. The chain and TAP
description for the test engineer is the test document.
