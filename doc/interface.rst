Lipari-DEMOD interface
======================

Lipari-DEMOD takes the samples of 16 channel units on the sample port, finds and
demodulates one burst per unit in every slot, and returns 4-bit max-log LLRs on
the soft-bit port. This document gives what you see at the pins and in the
registers, and the outcome wherever two requests can meet on one resource. The
plan gives the structure behind it.

Pins
----

Every signal pin has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``sample_clk``
     - in
     - west
     - ,
     - forwarded sample clock, 19.2 MHz
   * - ``sample_i[7:0]``
     - in
     - west
     - ``sample_clk``
     - in-phase sample, two's complement; configuration data bits 15:8
   * - ``sample_q[7:0]``
     - in
     - west
     - ``sample_clk``
     - quadrature sample, two's complement; configuration data bits 7:0
   * - ``sample_tag[3:0]``
     - in
     - west
     - ``sample_clk``
     - unit tag of a sample, register address of a configuration word
   * - ``sample_valid``
     - in
     - west
     - ``sample_clk``
     - word type, low bit (see below)
   * - ``sample_slot``
     - in
     - west
     - ``sample_clk``
     - word type, high bit (see below)
   * - ``soft_clk``
     - out
     - east
     - ,
     - forwarded soft-bit clock, ``core_clk`` divided by two
   * - ``soft_data[15:0]``
     - out
     - east
     - ``soft_clk``
     - packed LLRs or status data
   * - ``soft_tag[3:0]``
     - out
     - east
     - ``soft_clk``
     - unit tag of soft bits, word index of a status word
   * - ``soft_valid``
     - out
     - east
     - ``soft_clk``
     - word type, high bit (see below)
   * - ``soft_last``
     - out
     - east
     - ``soft_clk``
     - word type, low bit (see below)
   * - ``core_clk``
     - in
     - south
     - ,
     - core clock, 115.2 MHz; scan clock at 25 MHz in test mode
   * - ``rst_n``
     - in
     - south
     - async
     - chip reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - scan test mode, held for a whole test
   * - ``jtag_tck``
     - in
     - south
     - ,
     - test clock, up to 20 MHz
   * - ``jtag_tms``
     - in
     - south
     - ``jtag_tck``
     - test mode select, sampled on the rising edge
   * - ``jtag_tdi``
     - in
     - south
     - ``jtag_tck``
     - test data in, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - south
     - ``jtag_tck``
     - test data out, changes on the falling edge; driven low when not shifting
   * - ``jtag_trst_n``
     - in
     - south
     - async
     - TAP reset, active low

Six VDD, six VSS, six IOVDD and six IOVSS pads complete the 78 pads.

Clocks and timing at the pins
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 115.2 MHz (25 MHz in scan test)
     - reference
   * - ``sample_clk``
     - 19.2 MHz at most
     - asynchronous to ``core_clk``
   * - ``jtag_tck``
     - 20 MHz at most
     - asynchronous to ``core_clk``
   * - ``soft_clk``
     - 57.6 MHz
     - ``core_clk`` divided by two

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
     - Reference edge
   * - sample port inputs
     - valid 23 ns after the edge, held 0 ns
     - ``sample_clk`` rising
   * - soft-bit port outputs
     - valid at least 7.0 ns before the edge, held 0 ns after it
     - ``soft_clk`` rising
   * - ``jtag_tms``, ``jtag_tdi``
     - valid 20 ns after the edge, held 0 ns
     - ``jtag_tck`` falling
   * - ``jtag_tdo``
     - valid 25 ns after the edge
     - ``jtag_tck`` falling
   * - scan inputs (test mode)
     - valid 16 ns after the edge
     - ``core_clk`` rising
   * - scan outputs (test mode)
     - valid 20 ns after the edge
     - ``core_clk`` rising

Soft-bit data changes on the ``core_clk`` edge at which ``soft_clk`` falls, so
a receiver captures it on the next rising edge of ``soft_clk``. The JTAG budgets
count from the falling edge of ``jtag_tck``. The tester drives TMS and TDI from
the falling edge, and IEEE 1149.1 launches TDO on the falling edge, so a budget
against the rising edge would leave TDO no time at all.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves alone
   * - ``rst_n`` low
     - the core domain at once, and the sample domain at once; both leave
       reset on their own clocks, the sample domain only after the core domain;
       the TAP's pending MBIST start request
     - the TAP controller, its instruction register and the private register
   * - ``jtag_trst_n`` low
     - the TAP controller (Test-Logic-Reset), the instruction register (IDCODE)
       and the private MBIST register; a running MBIST stops and the MBIST
       enable is cleared within four ``core_clk`` cycles
     - the demodulator datapath, its registers and the banks' contents

The core domain leaves reset two ``core_clk`` rising edges after ``rst_n`` rises.
The sample domain's synchronizer takes the core domain's internal reset as its
input, so the sample domain leaves reset two ``sample_clk`` edges after the core
domain has. If ``core_clk`` is stopped when ``rst_n`` rises, the sample port
accepts nothing until ``core_clk`` has run.

While a domain is in reset its port accepts nothing. The sample port drops
every word received while the sample domain is in reset, and the first word in
the first ``sample_clk`` cycle after reset ends is taken. The soft-bit port
drives ``soft_valid`` and ``soft_last`` low in reset, and ``soft_clk`` is held
low. After ``rst_n``, the writer waits for a slot strobe: samples received
before the first strobe are dropped and not counted.

A reset of the sample domain alone cannot happen, because it follows the core
domain. A ``jtag_trst_n`` pulse during demodulation changes nothing at the data
ports. You must hold ``jtag_trst_n`` low from power-up until the supplies are
good, so that the TAP starts in Test-Logic-Reset.

Sample port
-----------

Each rising edge of ``sample_clk`` carries one word. ``sample_slot`` and
``sample_valid`` give its type:

.. list-table::
   :header-rows: 1

   * - ``sample_slot``
     - ``sample_valid``
     - Word
   * - 0
     - 0
     - idle
   * - 0
     - 1
     - sample of unit ``sample_tag``
   * - 1
     - 0
     - slot strobe (``sample_i``, ``sample_q`` and ``sample_tag`` ignored)
   * - 1
     - 1
     - configuration word: register ``sample_tag`` gets ``{sample_i, sample_q}``

A configuration packet is exactly one word long. The port accepts one word per
``sample_clk`` cycle with no stall, and has no flow control. A captured word
moves into the chip only at the next rising edge, so ``sample_clk`` may stop
only after at least one rising edge has followed the last word.

Samples and tags
~~~~~~~~~~~~~~~~

The samples of all units are interleaved in time order, as they arrive on air,
two per symbol (T/2). A 25 kHz unit has its own tag. A wider channel uses the
tags of the units that it replaces, and sample k of its stream carries tag
``first + (k mod width)``, where width is 2 at 50 kHz and 4 at 100 kHz and
``first`` is its lowest tag. For example, a 100 kHz channel on tags 4 to 7
sends s0 on tag 4, s1 on tag 5, s2 on tag 6, s3 on tag 7 and s4 on tag 4 again.
Every tag therefore carries 1,024 samples a slot, whatever the channel plan.

No tag may run more than 128 of its samples ahead of another tag. A source that sends
units one after another breaks this rule, and its samples are dropped (see
Bank ownership below).

Slots and strobes
~~~~~~~~~~~~~~~~~

A slot strobe ends the current slot and starts the next one. The first strobe
after reset starts slot 0 and is always taken. Any later strobe is taken only
if at least ``MIN_SLOT`` sample words (dropped ones included) have arrived
since the last strobe that was taken, and fewer than four ended slots wait to
leave the chip. A strobe that comes earlier, or while four ended slots wait, is
ignored and counted, and the slot goes on as if it had not come.

A taken strobe promotes the pending configuration (below) to the active set of
the slot that it starts. Samples after the 1,024th of a tag in one slot are
dropped and counted. ``MIN_SLOT`` counts from the value in force when the slot
started, so a write to it applies from the next slot on.

The chip keeps the settings of five slots that the front end has not
finished: the one in the front end, three waiting for it and one in a holding
stage. A slot's status words leave only after the front end has finished it,
so at most five slots are unfinished there, the four ended slots that may wait
to leave the chip and the slot in progress, and every slot is demodulated with
the settings that its strobe promoted. Status records are kept for four ended
slots that have not left the chip. That limit is not reached with ``MIN_SLOT``
at or above a quarter of a slot (4,096 words), because a slot drains in under
23,040 core cycles.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Configuration words write the pending set. Writes to addresses 5 to 15 are
ignored. The registers cannot be read back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Contents
   * - 0
     - ``PLAN``
     - 0x0000
     - bits 2s+1:2s give sector s (tags 4s to 4s+3): 0 four 25 kHz units, 1
       two 50 kHz channels (first tags 4s and 4s+2), 2 one 100 kHz channel
       (first tag 4s), 3 one 50 kHz channel (first tag 4s) and two 25 kHz units
       (tags 4s+2, 4s+3); bits 15:8 are ignored
   * - 1
     - ``MOD_LO``
     - 0x0000
     - bits 2u+1:2u give the modulation of unit u, for u = 0 to 7
   * - 2
     - ``MOD_HI``
     - 0x0000
     - bits 2u-15:2u-16 give the modulation of unit u, for u = 8 to 15
   * - 3
     - ``MIN_SLOT``
     - 0x3C00
     - minimum sample words between two taken strobes (15,360)
   * - 4
     - ``SYNC_MIN``
     - 0x0034
     - minimum detector metric (below) for a burst to be demodulated

Modulation codes: 0 pi/4-QPSK, 1 8PSK, 2 16QAM, 3 off (the unit is not
demodulated and sends nothing). A channel wider than 25 kHz takes the
modulation of its first tag, and the codes of its other tags are ignored.

The pending set keeps its values after promotion, so you need to write only
what changes. A configuration word that arrives in the same cycle as a strobe
cannot happen, because each cycle carries one word. A configuration word after
a strobe applies to the slot after the one that the strobe started.

Burst format
~~~~~~~~~~~~

Within a slot every unit carries at most one burst. The symbol rate of a unit
of width w (1, 2 or 4 tags) is 19.2 ksymbol/s times w, and its slot stream
holds 1,024w samples. A burst starts at a sample offset p of 0 to 63 and has
480w symbols: a preamble of 32 symbols, then (480w - 32)/16 blocks of 16
symbols, each a pilot followed by 15 data symbols.

.. list-table::
   :header-rows: 1

   * - Width
     - Symbols
     - Pilots
     - Data symbols
   * - 25 kHz (w = 1)
     - 480
     - 28
     - 420
   * - 50 kHz (w = 2)
     - 960
     - 58
     - 870
   * - 100 kHz (w = 4)
     - 1,920
     - 118
     - 1,770

The preamble and the pilots are QPSK points, whatever the modulation of the
data. The preamble sequence and the constellations with their bit mapping are
given in the plan (Signal processing). In pi/4-QPSK bursts data symbol n of the
burst (counting from the first preamble symbol) is turned by n times 45
degrees.

Soft-bit port
-------------

A word leaves on every rising edge of ``soft_clk`` at most. ``soft_valid`` and
``soft_last`` give its type:

.. list-table::
   :header-rows: 1

   * - ``soft_valid``
     - ``soft_last``
     - Word
   * - 0
     - 0
     - idle
   * - 1
     - 0
     - soft bits of the burst of the unit whose first tag is ``soft_tag``
   * - 1
     - 1
     - last soft-bit word of that burst
   * - 0
     - 1
     - status word number ``soft_tag``

LLRs are 4-bit two's complement, positive for a bit that is more likely 0, and
saturate at -8 and +7. The first LLR of a word is in bits 15:12.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bits a symbol
     - Packing
     - Words a 25 kHz burst
   * - pi/4-QPSK
     - 2
     - two symbols a word: b0 b1 of the first symbol in bits 15:8
     - 210
   * - 8PSK
     - 3
     - four symbols in three words, first bit first
     - 315
   * - 16QAM
     - 4
     - one symbol a word
     - 420

Bits are packed as a continuous stream, first bit of the first data symbol in
bits 15:12 of the first word. Where the LLR count of a burst is not a
multiple of four (8PSK at 50 and 100 kHz, 2,610 and 5,310 LLRs), the last word
is completed with zero LLRs. The words of one burst leave in order, and words
of two bursts (two lanes) may interleave, so you must sort them by
``soft_tag``. A burst is sent only if its preamble was found (detector metric
at least ``SYNC_MIN``).

Status packet
~~~~~~~~~~~~~

Every slot that a taken strobe ends gets one status packet, and the packets
leave in slot order. After the last soft-bit word of a slot, four status words
leave in order:

.. list-table::
   :header-rows: 1

   * - ``soft_tag``
     - ``soft_data``
   * - 0
     - slot number, counting taken strobes from 0, modulo 65,536
   * - 1
     - sample words dropped while this slot was being written (saturates at
       65,535)
   * - 2
     - strobes ignored while this slot was being written, early ones and those
       that came while four ended slots waited (saturates at 65,535)
   * - 3
     - bit f set where the unit with first tag f was active and its burst
       was not found

The counts of a slot are those of the time from the strobe that started it to
the strobe that ended it.

Bank ownership
--------------

Ten burst banks form a ring. A slot takes eight consecutive banks, 128 samples
of every tag in each, and the next slot starts in the two banks that follow. A
bank returns to the writer only when the slot that used it has left the chip
completely. The two pilot macros alternate between slots in the same way.

.. list-table::
   :header-rows: 1

   * - When these meet
     - The outcome
   * - a sample for a bank that is not yet free
     - the sample is dropped and counted in the slot's status word 1, and it
       keeps its place in the tag's stream
   * - a sample beyond the 1,024th of its tag in a slot
     - dropped and counted in status word 1
   * - a strobe before ``MIN_SLOT`` samples
     - ignored and counted in status word 2; the slot and its settings go on
   * - a strobe while the previous slot is still draining
     - taken; the draining slot keeps its own settings to the end, because
       every burst and the estimator carry the settings of their slot
   * - a strobe while four ended slots wait to leave the chip
     - ignored and counted in status word 2; the slot and its settings go on
   * - a configuration word during a slot
     - written to the pending set; the slot being written and the slots being
       drained are not affected
   * - the writer and a reader on one bank in one cycle
     - the writer goes first and the reader one cycle later; readers never
       see a word of another slot, because ownership keeps them apart
   * - the two lanes and the estimator on the banks in one cycle
     - served one a cycle, in turn; the order between them is free and does
       not change any result
   * - MBIST and functional access
     - MBIST owns every macro while it runs; the datapath stops and must be
       restarted by ``rst_n`` after a BIST run, because BIST overwrites the
       banks

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It runs on
``jtag_tck`` in every mode and is not part of the scan chains.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32-bit identification, 0x1A5D_0001 (selected after reset)
   * - ``MBIST``
     - 1000
     - 16-bit private register
   * - ``BYPASS``
     - 1111
     - 1-bit bypass
   * - any other
     - ,
     - 1-bit bypass

The private register captures ``{fail[11:0], 1'b0, running, done, 1'b0}``
and shifts least significant bit first. ``fail`` reads as zero until ``done``
is set. ``fail[b]`` is bank b for b = 0 to 9,
and pilot macro b - 10 for b = 10 and 11. On Update-DR the register looks at
bit 0 of what was shifted in: 1 starts a run if none is running, 0 changes
nothing. A status read therefore shifts in zeros and has no side effect. A
start request during a run is ignored.

A run writes and reads every word of all twelve macros with March C- through
their BIST ports, all at once. It takes under 5,200 ``core_clk`` cycles (``FIGURE mbist_cycles`` of the bench) from the
Update-DR that starts it to ``done``. ``done`` and ``fail`` stay until the next
start, a TAP reset (``jtag_trst_n``, or Test-Logic-Reset reached with TMS) or
``rst_n``. The BIST overwrites the banks, so you must
reset the chip with ``rst_n`` before using it again.

Scan test
---------

With ``test_mode`` high the chip is in scan test. ``core_clk`` clocks every
register except the TAP, and the sample clock tree is fed from ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Function
     - Pins
   * - scan enable
     - ``sample_valid``
   * - scan inputs of chains 0 to 7
     - ``sample_i[0]`` to ``sample_i[7]``
   * - scan inputs of chains 8 to 15
     - ``sample_q[0]`` to ``sample_q[7]``
   * - scan outputs of chains 0 to 15
     - ``soft_data[0]`` to ``soft_data[15]``

The chain order and lengths are in the test description (Scan chains).
