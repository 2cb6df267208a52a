Lipari-DEMOD test description
=============================

Lipari-DEMOD is tested through an IEEE 1149.1 TAP, a memory BIST that runs
March C- on all twelve SRAM macros at once, and 16 scan chains. The TAP runs on
``jtag_tck`` in all modes and is not on the scan chains. It starts the BIST
through a private register. The BIST sequencer runs on ``core_clk`` and drives
the BIST ports of the bank and pilot collars. The pins are described in the
interface document (Pins, Scan test).

TAP
---

The instruction register is 4 bits long and captures 0101. After
``jtag_trst_n`` or in Test-Logic-Reset the instruction is IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - ``IDCODE``
     - 0001
     - identification, 0x1A5D0001
     - 32
   * - ``MBIST``
     - 1000
     - private MBIST register
     - 16
   * - ``BYPASS``
     - 1111
     - bypass, captures 0
     - 1
   * - any other code
     - ,
     - bypass, captures 0
     - 1

TMS and TDI are sampled on the rising edge of ``jtag_tck``. TDO changes on the
falling edge and is driven low outside Shift-IR and Shift-DR. The update stage
of the instruction register and the MBIST start request also act on the
falling edge, in Update-IR and Update-DR. All registers shift least
significant bit first.

MBIST register
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Captured
     - Written on Update-DR
   * - 15:4
     - ``fail[11:0]``, read as zero until ``done`` is set
     - ignored
   * - 3
     - 0
     - ignored
   * - 2
     - ``running``
     - ignored
   * - 1
     - ``done``
     - ignored
   * - 0
     - 0
     - 1 starts a run unless one is running, 0 does nothing

``fail[b]`` is burst bank b for b = 0 to 9, and pilot macro b - 10 for b = 10
and 11. Bit 0 always captures 0. A scan that shifts in zeros, or one that
passes from Capture-DR to Update-DR without shifting, therefore has no side
effect. A start request during a run is ignored.

``running``, ``done`` and ``fail`` come from ``core_clk`` through a
two-stage synchronizer each, and a read shows them as they were up to two TCK
cycles earlier. They are quasi-static. ``done`` is set two cycles after the
last compare has landed in the collars. Once you read ``done`` as 1, the
``fail`` bits are final. While a run is going on, read only ``running``.

``done`` and ``fail`` stay until the next start, a TAP reset or ``rst_n``.

Memory BIST
-----------

All macros have 512 words, and one address sequence serves all twelve. The
data bit is copied to all bits of the word. Each collar registers the BIST
port once in front of its macro, and an operation reaches the macro one cycle
after the sequencer presents it. The collar compares the whole word it reads
with the expected bit and keeps a sticky fail bit.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 512
   * - M1
     - up
     - r0, w1
     - 1,024
   * - M2
     - up
     - r1, w0
     - 1,024
   * - M3
     - down
     - r0, w1
     - 1,024
   * - M4
     - down
     - r1, w0
     - 1,024
   * - M5
     - up
     - r0
     - 512
   * - total
     -
     -
     - 5,120

Running the BIST
~~~~~~~~~~~~~~~~

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with TMS high.
#. Load the instruction 1000.
#. Scan 16 bits into the MBIST register with bit 0 set. The run starts at
   Update-DR.
#. Wait at least 45 us at 115.2 MHz, then scan zeros through the MBIST
   register until ``done`` reads 1.
#. Read ``fail[11:0]``. A set bit marks a failing macro.
#. Reset the chip with ``rst_n`` before you use the datapath again, because
   the BIST has overwritten the banks and has stopped the datapath.

``core_clk`` must run at its functional rate with ``test_mode`` low. The run
takes 5,128 ``core_clk`` cycles from the cycle in which the BIST enable is set
to ``done``. The start request crosses into ``core_clk`` in three cycles, or
four when the first synchronizer stage resolves late. The total from
Update-DR to ``done`` is therefore 5,131 or 5,132 cycles (44.5 us), as
measured by the unit testbench.

.. list-table:: Run timeline in ``core_clk`` cycles after the BIST enable is set
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``bist_active`` rises, ``bist_clear`` pulses for one cycle
   * - 2
     - ``bist_mode`` rises (cycles 0 to 3 have no operation at the macros)
   * - 3 to 5,122
     - 5,120 operations on the BIST port, one a cycle
   * - 4 to 5,123
     - the same operations at the macros
   * - 5,125
     - ``bist_mode`` falls (cycles 5,124 and 5,125 have no operation at the
       macros)
   * - 5,126
     - last compare lands in the collars
   * - 5,128
     - ``done`` set, ``bist_active`` falls

A collar must update its fail bit at most four cycles after the cycle in
which the read is presented on the BIST port. ``bist_active`` tells the
datapath that the BIST owns the macros. It leads ``bist_mode`` by two cycles,
to give the datapath time to stop before ``A_BIST_EN`` changes, as the SRAM
datasheet requires.

Stopping a run
~~~~~~~~~~~~~~

``jtag_trst_n`` low, or Test-Logic-Reset reached with TMS, stops a run. The
reset reaches ``core_clk`` through a synchronizer. The BIST enable is cleared
three cycles after the TAP reset (four when the synchronizer resolves late),
and ``bist_mode`` falls two cycles later, after a cycle with no operation at
the macros.
``done`` stays 0, and once you load MBIST again the register reads 0000. To
stop a run with ``jtag_trst_n`` alone, hold it low for at least 20 ns, or keep
TMS high so that the TAP stays in Test-Logic-Reset.

Power-up
~~~~~~~~

You must hold ``jtag_trst_n`` low from power-up until the supplies are good,
as the interface document requires. ``jtag_trst_n`` clears the start request on
both sides of the clock crossing at once, and a TAP reset cannot start a run.
The BIST enable is cleared by ``rst_n`` and is set only by a start request.
When the core leaves reset, the sequencer waits three cycles and takes the
start request it then finds as the idle value. A TAP that powered up in a
random state therefore does not start a run.

If you cannot use ``jtag_trst_n``, reset the TAP with TMS while ``rst_n`` is
still low. A walk to Test-Logic-Reset from a random state can pass through
Update-DR, which is a start request if the instruction powered up as MBIST.

Test-mode clocking
------------------

.. list-table::
   :header-rows: 1

   * - Logic
     - Clock
     - In scan test
   * - TAP controller, instruction and data registers
     - ``jtag_tck``, rising edge
     - not on the chains, keeps running
   * - TDO, instruction update, start request
     - ``jtag_tck``, falling edge
     - not on the chains, keeps running
   * - status synchronizers to the TAP (14)
     - ``jtag_tck``
     - scan flip-flops tied off, not on the chains
   * - start and TAP reset synchronizers (2)
     - ``core_clk``
     - on the chains
   * - BIST sequencer
     - ``core_clk`` through a clock gate
     - on the chains, gate opened by the scan enable

The clock gate of the sequencer opens only during a run. Its test enable is
the scan enable (``sample_valid`` in test mode), and the sequencer shifts and
captures like the rest of the core. The two clocks are asynchronous, and the
only paths between them end at the first stage of a synchronizer.

If you do not use the TAP during a scan test, reset it and then hold
``jtag_trst_n`` and TMS high. The TAP stays in Test-Logic-Reset whether
``jtag_tck`` runs or not, the start request is 0 and the TAP reset to the core
is constant. Do not hold ``jtag_trst_n`` low while you shift. It also resets
the start synchronizer and the sequencer's copy of the start toggle, which are
on a chain, and that chain would lose every bit shifted in ahead of them. A
scan test leaves arbitrary values in the sequencer, ``bist_mode`` among them.
Pulse ``rst_n`` after it.

Scan chains
-----------

All flip-flops of the core and sample domains are mux-D scan flip-flops
(``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2``) on 16 chains. The clock gates
are ``sg13g2_slgcp_1`` cells with the scan enable on their test enable, so all
gated clocks run while you shift. In test mode the clock mux at the root of the
sample clock tree selects ``core_clk``, and ``core_clk`` clocks all scan cells.

The chains are stitched after placement, in placement order, and differ in
length by one cell at most. Within a chain the sample-domain flip-flops come
ahead of the core-domain flip-flops, so a chain passes between the two clock
trees at most once, from the sample tree to the core tree. A lockup latch
(``sg13g2_dllrq_1``) is placed at that crossing. Its gate is the clock of the
launching flip-flop, and it is transparent while that clock is low, so the
first core-domain flip-flop receives the bit half a cycle after launch. Skew
of up to half a cycle between the trees therefore cannot cause a hold failure.
The latch is not a shift stage and does not count in the chain length.

The scan input of each chain passes through an ``sg13g2_and2_1`` with
``test_mode`` at the chain head, which holds the first flip-flop's scan input
low in the functional modes. The last flip-flop of each chain drives an
``sg13g2_mux2_1`` in front of its ``soft_data`` pad, and the mux selects the
chain while ``test_mode`` is high.

These registers are treated differently:

- The TAP controller and its registers (59 flip-flops) and the 14 status
  synchronizers to the TAP (28 flip-flops) run on ``jtag_tck``. They are scan
  flip-flops with their scan enable and scan input tied low, and are kept off
  the chains, because the TAP must stay usable to start the BIST while
  patterns are loaded and ``jtag_tck`` is not a shift clock.
- No chain ends on the first stage of a synchronizer. The last flip-flop of a
  chain also drives the long scan-out net to its pad, and that load would slow
  the output of a first stage and take time from metastability resolution in
  functional operation.
- The twelve SRAM macros are not scanned. A scan test destroys their contents,
  and the pattern generator must treat their read data as unknown.

Scan ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain k
     - Scan in
     - Scan out
   * - 0 to 7
     - ``sample_i[k]``
     - ``soft_data[k]``
   * - 8 to 15
     - ``sample_q[k-8]``
     - ``soft_data[k]``

.. list-table::
   :header-rows: 1

   * - Function
     - Pin
     - In scan test
   * - test mode
     - ``test_mode``
     - high for the whole test
   * - scan clock
     - ``core_clk``
     - 40 ns period, 50% duty cycle, for shift and capture
   * - scan enable
     - ``sample_valid``
     - high to shift, low to capture
   * - reset
     - ``rst_n``
     - reaches the flip-flops directly, active low
   * - TAP reset
     - ``jtag_trst_n``
     - high (see Test-mode clocking)
   * - sample clock
     - ``sample_clk``
     - not used, hold low

In test mode the two reset synchronizers of ``rst_n`` are bypassed, so
``rst_n`` resets all chained flip-flops that have a reset at once and releases
them at once, without a clock edge. The other sample port inputs
(``sample_tag``, ``sample_slot``) are primary inputs of the patterns, and the
other soft-bit port outputs (``soft_clk``, ``soft_tag``, ``soft_valid``,
``soft_last``) are primary outputs.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget at the pins
     - Reference edge
   * - sample port inputs, scan enable included
     - valid 16 ns after the edge, held 0 ns
     - ``core_clk`` rising
   * - soft-bit port outputs
     - valid 20 ns after the edge, held until the next rising edge
     - ``core_clk`` rising

Running a scan test
~~~~~~~~~~~~~~~~~~~

#. Drive ``test_mode`` high and keep it high until the test is over.
#. Reset the TAP with ``jtag_trst_n`` low, then hold ``jtag_trst_n`` and TMS
   high.
#. Pulse ``rst_n`` low, then hold it high. The flip-flops with a reset are
   held in reset while ``rst_n`` is low, so ``rst_n`` must be high whenever you
   shift.
#. Load the first pattern. Drive ``sample_valid`` high and give as many
   ``core_clk`` cycles as the longest chain has cells, with the next bit of
   each chain on its scan-in pad in every cycle. The bit for position 0 goes
   in last, and a shorter chain takes filler bits first.
#. Capture. Drive ``sample_valid`` low, apply the primary inputs of the
   pattern and give its capture cycles, usually one.
#. Unload the pattern and load the next at once. Drive ``sample_valid`` high.
   Before the first shift edge ``soft_data[k]`` already shows the last cell of
   chain k, and the cell at position p of a chain of length L appears after
   L - 1 - p shift edges. Strobe the ``soft_data`` pads before each rising
   edge of ``core_clk``.
#. Repeat the capture and the unload for every pattern, and unload once more
   after the last one.
#. Drive ``test_mode`` low and pulse ``rst_n`` before you use the chip again.

Chain order
~~~~~~~~~~~

Position 0 is the cell next to the scan-in pad. A lockup latch is listed with
the position of the first core-domain cell behind it.

.. include:: test_chains.rst

The table is written from the report of the stitching stage. After each
stitching run, regenerate it with::

   python3 scripts/chain_table.py ORDER_FILE

The script reads ``build/flow/6_stitch_chains.rpt``, rewrites this table and
writes the full chain order to ``ORDER_FILE``, one line per cell with chain,
position, instance, clock domain and the lockup latch ahead of the cell, or
``-``. The instance names there are those of the placed database, with
escaped brackets. The script stops with a message on a missing or malformed
report, on a missing chain and on a gap in the positions of a chain.
