Lipari-DEMOD design plan
========================

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations. It
serves four antenna sectors, each one 100 kHz channel or its 50 and 25 kHz
subchannels, for 16 channel units of 19.2 ksymbol/s. Samples enter on a
source-synchronous port on the west side, are stored per slot in ten burst
banks, searched for sync, estimated, equalized in parallel lanes and demapped
to 4-bit LLRs, which leave on the soft-bit port on the east side. The core runs
at 115.2 MHz in IHP SG13G2. The chip is one flat level, ``lipari_demod``, with
78 pads, seal ring and fill. The pins, registers and packet formats are in the
interface document.

Data flow
---------

.. code-block:: text

   sample port -> capture -> FIFO -> decoder -> writer -> burst banks (10)
                                         |                    |
                                   configuration         front end
                                                  (detector, estimator)
                                                         |        \
                                                  burst descriptors  pilot macros (2)
                                                         |        /
                                                     scheduler -> lanes (LANES)
                                                                     |
                                         soft-bit port <- output (demapper, packing, status)

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - input
     - capture on ``sample_clk``, clock-crossing FIFO, word decoder,
       configuration registers, slot control, bank writer and bank ownership
     - none
   * - bank
     - ten bank collars and the controller that grants one access a cycle
     - 10 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - front end
     - hard-limited sync detection and preamble and pilot estimation, one
       unit at a time
     - 2 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, one per slot parity
   * - lane (x ``LANES``)
     - six-tap complex T/2 equalizer, training, pilot-aided decision-directed
       LMS, second-order phase loop
     - none
   * - output
     - max-log demapper, word packing, status words, soft-bit port
     - none
   * - test
     - TAP, memory BIST sequencer, test clock mux, reset synchronizers
     - none

``LANES`` is 2, the smallest value that the requirement accepts. The first
plan expected about 32,000 cells. The synthesized design has 53,136 logic cells
at RTL freeze (sign-off size), because a lane is about 18,000 cells against the
7,000 estimated, and the scheduler's descriptor queues (about 2,000 flip-flops)
were not counted. The planned size is therefore about 53,000 logic cells. The
sign-off ceiling of 64,000 logic cells stays.

Slots and burst memory
----------------------

A sample is 16 bits, I in bits 15:8 and Q in bits 7:0, and a 64-bit bank word
holds four consecutive samples of one tag, sample 4a in bits 15:0. A tag
carries 1,024 samples a slot, which is 256 words, so a slot of 16 tags fills
4,096 words, exactly eight banks of 512 words. Each bank holds one eighth of
the slot for every tag:

.. list-table::
   :header-rows: 1

   * - Item
     - Value for sample k of tag t in a slot starting at bank B
   * - bank
     - (B + k / 128) mod 10
   * - address
     - 32 t + (k mod 128) / 4
   * - bits
     - 16 (k mod 4) + 15 down to 16 (k mod 4)

The writer stores each sample on its own, with the bit mask selecting its
16 bits, so it needs no staging registers. A unit of width w on first tag f
reads stream sample k at tag f + (k mod w), sample k / w of that tag.

Slot s starts at bank 8s mod 10. It needs all eight of its banks only after
the slot before the last has left the chip, so at most two slots hold banks at
once, and a third can only drop samples until a slot is released. A bank is
free for a write when no older slot that holds it is still draining. Pilot
macro s mod 2 belongs to slot s in the same way.

Settings per slot
~~~~~~~~~~~~~~~~~

A taken strobe copies the pending configuration into a ``slot_config_t`` for
the slot that it starts (number, base bank, plan, modulation, sync threshold).
The front end takes that record from a queue when it starts the slot and never
looks at newer settings until the slot is done. It then sends each burst to a
lane as a ``burst_t`` (base bank, first tag, width, modulation, sync offset,
frequency and phase, pilot macro). Nothing downstream of the front end reads
the configuration registers, so a strobe can come while any number of bursts
of earlier slots are in flight.

Unit interfaces
---------------

All units run on ``core_clk`` apart from the sample capture and the TAP.
Streams use ``valid`` and ``ready`` and move a word when both are high.

Bank access
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - write (writer)
     - ``write_valid``, bank, address, 2-bit sample position and 16-bit sample.
       Always taken in the cycle it is offered.
   * - read r (front end is 0, lane l is l + 1)
     - ``read_request``, bank and address, held until ``read_grant``. Data
       arrives on the shared 64-bit read bus with ``read_valid[r]`` exactly
       ``READ_LATENCY`` (5) cycles after the grant.
   * - arbitration
     - one access a cycle over all banks; a write wins, and the readers
       take turns (round robin)
   * - pilot write (front end)
     - macro, address and 32-bit entry, always taken
   * - pilot read (lanes)
     - request, macro and address, held until granted; data ``PILOT_LATENCY``
       (3) cycles after the grant; round robin between lanes

The bank read pipeline is: arbitration, the stack's shared address register,
the SRAM, the collar's read register beside the SRAM pins, then the stack's
read bus register, and the final merge of the north and south buses.

Writer to front end
~~~~~~~~~~~~~~~~~~~

The writer offers one ``slot_config_t`` per taken strobe on a queue of depth
three, behind a holding stage for a record that finds the queue full, so with
the record in the front end it keeps one for each of the five slots that the
status records let be unfinished there. It also shows ``fill_slot`` (the number of the slot being written) and
``fill_banks`` (how many of its banks every tag has completed, 0 to 8). Bank b
of slot s can be read once ``fill_slot`` is past s or ``fill_banks`` is past b.

Front end to lanes
~~~~~~~~~~~~~~~~~~

For each slot the front end sends its found bursts, widest first and by
ascending first tag within a width, and then one slot-end marker that carries
the mask of active units whose preamble was not found. The scheduler gives
each burst to the lane with the least work of that slot in symbols (lowest
lane first on a tie), so the widest bursts are spread first, and copies the
slot-end marker to every lane. Each lane has a queue of 17 entries.

Lanes to output
~~~~~~~~~~~~~~~

A lane sends one ``lane_symbol_t`` for every data symbol (not preamble or
pilot symbols), with ``last`` on the final one of a burst, and a token with
``slot_end`` when it reaches a slot-end marker. The output stalls a lane with
``ready``; the lane then holds its whole pipeline.

Output and release
~~~~~~~~~~~~~~~~~~

The output demaps and packs each lane's symbols into words, and sends words
from the lanes in turn, at most one every second cycle. When every lane has
passed a slot's end and its words have left, the output sends the four status
words and pulses ``slot_release``. That frees the slot's eight banks for the
writer and its pilot macro for the front end.

Signal processing
-----------------

.. include:: plan/frontend.rst

.. include:: plan/lane.rst

.. include:: plan/output.rst

Throughput
----------

Every burst must leave within 200 us of the strobe that ends its slot, which
is 23,040 core cycles. This holds for a slot of at least 4,096 sample words
that ends after every earlier slot has left the chip, as every slot does at the
air rate. The heaviest slot has 16 units on 16QAM: 7,680 symbols
through the lanes and 6,720 words through the port.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - front end, last bank of the slot (64 pilots)
     - about 1,100
   * - lanes, 7,680 symbols at 4 cycles on 2 lanes
     - 15,360
   * - lane pipeline and bank latency, 16 bursts
     - about 500
   * - soft-bit port, 6,720 words at 2 cycles (in parallel with the lanes)
     - 13,440
   * - total on the critical path
     - about 17,000 (74% of the limit)

A third lane would take the lanes to 10,240 cycles, and the port would then be
the limit, so two lanes are enough. The bench measures the drain on the
workload run (``FIGURE drain_cycles``).

The input, writer and front end keep up with a sample every ``sample_clk``
cycle (six core cycles), 31 times the air rate, so a bench can send a whole
slot in about 100,000 core cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 8.680 ns
     - func, mbist
   * - ``core_clk``
     - pad ``core_clk``
     - 40.0 ns
     - shift, capture
   * - ``sample_clk``
     - pad ``sample_clk``
     - 52.08 ns
     - func, mbist
   * - ``jtag_tck``
     - pad ``jtag_tck``
     - 50.0 ns
     - all
   * - ``soft_clk``
     - generated on port ``soft_clk``, ``core_clk`` / 2
     - 17.36 ns
     - func, mbist

``sample_clk`` and ``jtag_tck`` are asynchronous to ``core_clk``. The sample
domain reaches the core only through the FIFO, whose Gray pointers cross in
two-stage synchronizers. The TAP reaches the core only through the MBIST start
toggle and the quasi-static status bits, each in a synchronizer. The soft-bit
registers run on ``core_clk`` with a divide-by-two enable, and a toggle
register drives ``soft_clk``, so there is no internal divided clock.

In test mode a clock mux at the root of the sample tree selects ``core_clk``.

Clock trees
~~~~~~~~~~~

The core, sample and TCK trees are built separately, with clusters of at most
eight sinks because the kit's fanout limit of 8 applies to clock nets too. Three
kinds of load are taken off the core tree before it is built and hung on it
afterwards, each through its own buffer:

* Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are taken from the nearest tree net
  that arrives early enough, and delay cells are added ahead of the buffer
  until the macro is clocked 0.8 ns before the mean of the core registers at
  the slow corner. This lead goes to the read path, whose clock-to-output
  binds.
* The test clock mux's ``core_clk`` input is taken where its arrival plus the
  depth of the sample tree equals the core tree's mean latency, so that in
  test mode the sample registers are clocked together with the core registers
  and the chains' crossings and the capture paths between the two trees see
  little skew.
* The 22 soft-bit port registers and the ``soft_clk`` toggle register stand in
  a column beside the east pads. They are cut by height into three leaves of at
  most eight registers, fed by one driver, and delay cells ahead of the driver
  bring them to the mean arrival of the core registers. The data pads and the
  ``soft_clk`` pad then see one clock, and the port registers must stay within
  0.5 ns of that mean at every corner. Left on the core tree, they sat on its
  ungated branches, about 0.8 ns ahead of the mean.

Every register clock pin must see at most 150 ps of slew at the typical
corner. The tree builder leaves some sinks of widely spread gated clocks on its
branch buffers, with up to 1.3 mm of wire, so after the tree is built each
group of sinks more than 80 um from its driver, and each sink still above
100 ps at the slow corner with placement estimates, gets a buffer of its own.
A net with a sink more than 200 um from its driver is split even when its
estimate passes, because its routed wire can detour round the macro rows (nine
TAP registers on such a net read 169 ps at the typical corner after routing).
The estimate is held below the limit because routed clock wires read about a
fifth slower. The nets behind the taps are left as they are, because their
arrival is tuned, and the soft-bit leaves read up to 130 ps at the slow corner.

Before the tree is built, each clock gate is placed at the centre of its
registers. Synthesis leaves a gate beside its enable logic, and some gates
serve registers spread over a millimetre, so their sinks are split along the
longer side until each group spans at most 400 um (half perimeter), and every
further group gets a copy of the gate with the same enable and test enable.

The tree builder treats each gate as one sink of the tree above it, so the
registers behind a gate arrive later than the ungated ones by the gate and its
own sub-tree (3.3 to 4.9 ns at the slow corner before this step). The built
tree is therefore balanced: walking down from the root, each tree cell gets
delay cells or a buffer ahead of its input until the latest register below it
meets the target, the 99th percentile of the register latencies, so that the
delay sits as high in the tree as it can. A register that shares its leaf
with later ones cannot be reached that way, so after each balance the
registers more than 0.20 ns ahead of the target move to a buffer of their own
on the same leaf net, with delay cells ahead of it for the rest of the
shortfall. The taps are tuned after this, and the tree is balanced once more
after legalization.

The skew target of the core registers follows from the setup budget. A register
path at the slow corner has 8.42 ns, the period less the 0.26 ns uncertainty.
A capture clock that arrives early costs the path its full lead, and the 5%
derate on the part of the two clock paths outside their common trunk (up to
about 4 ns of insertion delay) adds up to 0.2 ns more. Placement leaves the
core's paths within about 0.1 ns of the budget with ideal clocks, and repair
after the tree recovers a few tenths of a nanosecond on a path by sizing and
buffering. The latencies of the core registers must therefore stay within
0.40 ns of each other at the slow corner, from the earliest to the latest
register. The skew and insertion delay of each tree are measured at the slow
and fast corners by the project's clock tree report.

Resets
------

``rst_n`` resets the core domain through a reset synchronizer. The sample
domain's synchronizer takes the core domain's synchronized reset as its input,
so the sample port accepts nothing until the core has left reset, even when
``core_clk`` starts late. ``jtag_trst_n`` resets the TAP alone. In test mode
both synchronizers are bypassed, so that the tester controls the reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Clocks
   * - func
     - ``test_mode`` = 0, BIST enable = 0
     - all, at full rate
   * - shift
     - ``test_mode`` = 1, scan enable (``sample_valid``) = 1
     - ``core_clk`` at 25 MHz, ``jtag_tck``
   * - capture
     - ``test_mode`` = 1, scan enable = 0
     - ``core_clk`` at 25 MHz, ``jtag_tck``
   * - mbist
     - ``test_mode`` = 0, BIST enable = 1
     - all, at full rate

Pads and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Slots
   * - west
     - sample port (22) and ``sample_clk``
     - VDD, VSS, IOVDD, IOVSS
     - 28
   * - east
     - soft-bit port (23)
     - VDD, VSS, IOVDD, IOVSS
     - 28
   * - south
     - ``core_clk``, ``rst_n``, ``test_mode`` and JTAG (5)
     - the rest spread over the row
     - 33
   * - north
     - none
     - supply pads, next to the keep-out corner
     - 33

The pad script counts the 80 um slots of each side and stops if a side has
more pads than slots. The east side needs all of its slots, so soft-bit pads
also face the keep-out. Their nets run in the gap between the pad row and the
core and enter the core below the keep-out.

The utilization is the area of the netlist's standard cells, with their scan
flip-flops, and of the macros over the core area, measured at global placement
before the clock tree. Clock trees, hold buffers and repair after the tree come
on top, and the routed figure is reported beside it, not judged. The core was
sized from the synthesized cell area with scan flip-flops, plus an allowance for
repair buffers, and the macro area, at 53% utilization and an aspect ratio of
1.19:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, scan included (synthesis at RTL freeze)
     - 1.082 mm2
   * - ten 512x64 banks and two 512x32 pilot macros
     - 1.660 mm2
   * - core
     - 2,508.48 x 2,109.24 um, 5.291 mm2
   * - keep-out, a fifth of the core width
     - 500 um square in the northeast corner

The die adds the same margin on every side of the core. From the die edge
inward it holds the seal ring's 70 um, the 70 um bond pads, the 180 um I/O
cells and a gap of 120 um for the core ring and the nets that run along the
pad row. The 440 um are rounded up to the site width (0.48 um) across and to
the row height (3.78 um) upward.

.. list-table::
   :header-rows: 1

   * - Item
     - Across
     - Upward
   * - core
     - 2,508.48 um
     - 2,109.24 um
   * - margin on each side
     - 440.16 um
     - 442.26 um
   * - die
     - 3,388.80 um
     - 2,993.76 um

The core is 5.291 mm2 and the die 10.145 mm2. These figures come from the
netlist of the frozen RTL (RTL freeze below), and the die is the goal that the
design must stay within. Later netlists are placed in the same core, and the
placed utilization must stay within 53% +-1.

The keep-out has a placement blockage and a routing blockage on Metal1 to
TopMetal1, so only the TopMetal1 and TopMetal2 straps of the grid cross it.
Fill stays out of it on every layer, so the 800 um density windows that
overlap it are met by the fill around it.

The macros sit in two stacks around a central logic band. The north stack has
rows N1 (pins down, toward the band), N2 (pins up) and N3 (pins down), with
banks 0 to 5. N2 and N3 share a register channel between them. The south stack
has rows S1 and S2 with banks 6 to 9 and the two pilot macros, all with pins
up, so S1 faces the band and S2 faces the channel above it. The channel width
is derived in the floorplan script from the wires that run along it, the
collar cells and a halo of 40 um on each side (128.5 um). The input logic is
placed to the west, the lanes and pilot macros toward the east, and the
output registers next to the east pads.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% late derate and
0.26 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - 8.68 ns less 6.48 x 1.05 ns clock-to-output, 0.26 ns and the read
       register's setup leaves about 1.4 ns for the DOUT wire; the SRAM clock
       taken 0.8 ns early adds the same again
   * - SRAM write
     - the SRAM's setup is negative, so the write registers are placed for
       hold: the input hold of 1.05 ns (slow) and 0.41 ns (fast) is mostly
       covered by the early SRAM clock
   * - lane phase loop
     - derotation, slicing, phase error, loop filter and phasor lookup in four
       registered cycles; no multicycle path
   * - soft-bit port
     - launch to capture is one core period, 8.68 ns; less 7.0 ns and
       0.26 ns, 1.42 ns remain for the skew between the data pads and the
       ``soft_clk`` pad, including the skew of the soft-bit sub-tree
   * - TMS and TDI
     - valid 20 ns after TCK falls, so 5 ns remain to the rising edge for the
       input pad and the setup time
   * - TDO
     - launched on the falling edge and due 25 ns later, which leaves about
       20 ns after the 16 mA pad into 10 pF

Power grid
----------

Core pads feed a core ring on TopMetal1 and TopMetal2, 10 um wide, VSS inside
and VDD outside, 8 um outside the core. The rings are 4.0 um apart on
TopMetal1 and 5.0 um apart on TopMetal2, where the kit's design rules (5.25,
TM2.bR) ask 5.0 um beside a line wider than 5.0 um over a run of more than
50 um. TopMetal1 straps run
vertically and TopMetal2 straps horizontally. Metal5 straps cross the SRAMs'
Metal4 supply pins and are joined to TopMetal1, and the Metal1 rails are
joined to TopMetal1 between the macros. The static drop limit is 2% at 1.25
times the heavier of the slot-end peak and memory BIST. Static drop is linear
in current, so this is 1.6% (19.2 mV of 1.2 V) at the simulated power of each
case. The slot-end peak is taken from the workload run between the strobe that
ends slot 0 and its last soft-bit word, when both lanes run 16QAM and both
ports are busy. The BIST case is taken over the March run.

Test
----

Scan uses mux-D scan flip-flops and clock gates with a test enable
(``sg13g2_slgcp_1``). The 16 chains are stitched in placement order after
placement, with a lockup latch (``sg13g2_dllrq_1``) clocked by the launching
tree wherever a chain passes between the sample tree and the core tree. The
TAP is left out of the chains, because it runs on ``jtag_tck`` in every mode.
While the scan enable is high, every macro is held deselected (``A_MEN`` and
``A_BIST_MEN`` low), so that the macros stay idle while patterns shift, and
``A_BIST_EN`` is held low through the whole of test mode, in which memory BIST
never runs.

Memory BIST runs March C- on all twelve macros at once through their BIST
ports. Every macro has 512 words, so one address sequencer serves all of them:
10 operations an address, 5,120 cycles and a few more to enter and leave BIST
mode, against the limit of 12,000. ``A_BIST_EN`` changes only with an idle
cycle on each side, as the SRAM datasheet requires. The BIST enable is a
core-domain register cleared by ``rst_n``. A synchronized Update-DR with the
start bit sets it, and the end of the run or a TAP reset clears it, so a TAP
that powers up in an unknown state can never take the banks from the datapath.

RTL freeze
----------

The RTL is frozen at commit ``44f9bb8``, which added the BIST port register in
each memory collar. The die area above comes from the netlist of that RTL.
From here on, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and its commit names that reason. The changes made
since are these:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - each bank collar has its own address, write flag, sample and position
       registers, and each pilot collar its own write data, in place of the
       registers that each stack shared
     - sign-off electrical report: 70 SRAM input pins over the 0.595 ns slew
       limit at the slow corner, up to 1.52 ns; sign-off setup report: the
       stack write gates' enables against the gates' early clock
   * - these collar registers load through an enable on the free clock instead
       of behind clock gates of their own
     - global route timing of the third pass: the enables of the collars'
       gates missed by up to 3.0 ns, because a gate beside its macro takes its
       clock about 1 ns before its registers and its enable from the band
   * - macros held deselected during scan shift, ``A_BIST_EN`` low in test mode
     - design review finding R1
   * - a later strobe is taken only while the status queue has room for the
       record of the slot that it ends
     - failing bench run (``lead``, its strobes back to back and its short
       slots): the fifth ended slot's record
       was dropped by the full queue, and every later status packet was paired
       with the wrong slot until ``rst_n``
   * - the output unit's word queue has eight entries at three lanes
     - failing unit bench at ``LANES`` = 3: the lanes were held to 4.23 to
       4.36 cycles a symbol
   * - the settings queue to the front end is three entries deep
     - failing bench run (``lead``, four slots that start while the front
       end holds a full slot): the fourth of them was demodulated with the
       settings of the slot in the holding stage

They add about 2.2% to the synthesized cell area, within the repair allowance, so
the core keeps its size. The word queue change leaves the design at two lanes
as it was. The strobe rule takes the synthesized netlist from 113,412 to
113,436 cells, and the third settings entry to 114,104 cells and
1,478,874 um2 (0.34% more area). A change that
alters the synthesized area by more than the repair allowance also calls for
the core to be sized again.
