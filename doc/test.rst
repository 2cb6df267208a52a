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
data bit is copied to all bits of the word. Each collar compares the whole
word it reads with the expected bit and keeps a sticky fail bit.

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
takes 5,127 ``core_clk`` cycles from the cycle in which the BIST enable is set
to ``done``. The start request crosses into ``core_clk`` in three cycles, or
four when the first synchronizer stage resolves late. The total from
Update-DR to ``done`` is therefore 5,130 or 5,131 cycles (44.5 us), as
measured by the unit testbench.

.. list-table:: Run timeline in ``core_clk`` cycles after the BIST enable is set
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``bist_active`` rises, ``bist_clear`` pulses for one cycle
   * - 2
     - ``bist_mode`` rises (cycles 0 to 2 have no operation)
   * - 3 to 5,122
     - 5,120 operations, one a cycle
   * - 5,124
     - ``bist_mode`` falls (cycles 5,123 and 5,124 have no operation)
   * - 5,125
     - last compare lands in the collars
   * - 5,127
     - ``done`` set, ``bist_active`` falls

A collar must update its fail bit at most three cycles after the cycle in
which the read is presented on the BIST port. ``bist_active`` tells the
datapath that the BIST owns the macros. It leads ``bist_mode`` by two cycles,
to give the datapath time to stop before ``A_BIST_EN`` changes, as the SRAM
datasheet requires.

Stopping a run
~~~~~~~~~~~~~~

``jtag_trst_n`` low, or Test-Logic-Reset reached with TMS, stops a run. The
reset reaches ``core_clk`` through a synchronizer. The BIST enable is cleared
three cycles after the TAP reset (four when the synchronizer resolves late),
and ``bist_mode`` falls one cycle later, after a cycle with no operation.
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
     - instantiated cells, not scan flip-flops
   * - start and TAP reset synchronizers (2)
     - ``core_clk``
     - instantiated cells, not scan flip-flops
   * - BIST sequencer
     - ``core_clk`` through a clock gate
     - on the chains, gate opened by the scan enable

The clock gate of the sequencer opens only during a run. Its test enable is
the scan enable (``sample_valid`` in test mode), and the sequencer shifts and
captures like the rest of the core. The two clocks are asynchronous, and the
only paths between them end at the first stage of a synchronizer.

If you do not use the TAP during a scan test, hold ``jtag_trst_n`` low and
stop ``jtag_tck``. The start request is then 0 and the TAP reset is held, and
the inputs that the TAP gives the core are constant. A scan test leaves
arbitrary values in the sequencer, ``bist_mode`` among them. Pulse ``rst_n``
after it.

Scan chains
-----------

The core has 16 scan chains of mux-D scan flip-flops, with their inputs on the
sample port pads and their outputs on the soft-bit port pads (interface
document, Scan test). The chains are stitched in placement order after
placement, with a lockup latch wherever a chain passes between the sample
clock tree and the core clock tree. The order and length of each chain come
from the stitching run and are listed here from its report once it has run.
