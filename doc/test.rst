Lipari-DEMOD test description
=============================

Lipari-DEMOD is tested with 16 scan chains, which hold every flip-flop of the
core and sample domains, and with a memory BIST that runs March C- on all
twelve SRAM macros at once. You start and read the BIST through an IEEE 1149.1
TAP, which runs on ``jtag_tck`` in every mode and is not on the chains. The
pins are described in the interface document (Pins, Scan test).

Scan test
---------

With ``test_mode`` high, ``core_clk`` is the scan clock and clocks every scan
cell. The clock mux at the root of the sample clock tree selects ``core_clk``,
and the two reset synchronizers of ``rst_n`` are bypassed, so ``rst_n`` resets
all chained flip-flops that have a reset at once and releases them at once,
without a clock edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``core_clk``
     - 40 ns period, 50% duty cycle
     - 40 ns period, 50% duty cycle
   * - ``sample_valid`` (scan enable)
     - 1
     - 0
   * - ``sample_i[7:0]``, ``sample_q[7:0]``
     - scan inputs of chains 0 to 15
     - primary inputs of the pattern
   * - ``sample_tag[3:0]``, ``sample_slot``
     - don't care
     - primary inputs of the pattern
   * - ``soft_data[15:0]``
     - scan outputs of chains 0 to 15
     - primary outputs of the pattern
   * - ``soft_clk``, ``soft_tag[3:0]``, ``soft_valid``, ``soft_last``
     - don't care
     - primary outputs of the pattern
   * - ``rst_n``
     - 1
     - 1
   * - ``jtag_trst_n``, ``jtag_tms``
     - 1
     - 1
   * - ``jtag_tck``, ``sample_clk``
     - 0
     - 0

Chain k has its scan input on ``sample_i[k]`` for k = 0 to 7 and on
``sample_q[k-8]`` for k = 8 to 15, and its scan output on ``soft_data[k]``.
The scan enable is ``sample_valid`` gated with ``test_mode``.

Setup
~~~~~

Apply the pins in this order:

#. Hold ``sample_clk`` and ``jtag_tck`` low and ``jtag_tms`` high.
#. Drive ``test_mode`` high and keep it high until the test is over.
#. Pulse ``jtag_trst_n`` low, then hold it high. With TMS high the TAP stays
   in Test-Logic-Reset, its start request to the BIST is 0 and its reset to
   the core is constant.
#. Pulse ``rst_n`` low, then hold it high. While ``rst_n`` is low the
   flip-flops with a reset are held, so ``rst_n`` must be high whenever you
   shift.
#. Drive ``sample_valid`` high and start ``core_clk``.

You must not hold ``jtag_trst_n`` low while you shift. It also resets the
start synchronizer and the sequencer's copy of the start toggle, which are on
a chain, and that chain would lose every bit shifted in ahead of them.

Shift and capture
~~~~~~~~~~~~~~~~~

The shift and capture constraints time ``core_clk`` at 40 ns (25 MHz) with
``test_mode`` high. Shift holds the scan enable at 1 by case analysis.
Capture leaves it free, so the change of ``sample_valid`` between the last
shift edge and the capture edge, and back, is timed from its pad to every scan
flip-flop and clock gate. At the pins they assume:

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - Reference edge
   * - sample port inputs, scan enable included
     - valid 16 ns after the edge, held 0 ns
     - ``core_clk`` rising
   * - soft-bit port outputs
     - valid 20 ns after the edge, held until the next rising edge
     - ``core_clk`` rising

In the sign-off of releases 1.2 and 1.3, setup and hold are met in shift and capture
at every corner: setup +0.217 ns at slow, hold +0.041 ns in shift
and +0.037 ns in capture at fast, at least. A test then runs as
follows:

#. Load the first pattern. With ``sample_valid`` high, give as many
   ``core_clk`` cycles as the longest chain has cells, with the next bit of
   each chain on its scan input in every cycle. The bit for position 0 goes
   in last, and a shorter chain takes filler bits first.
#. Capture. Drive ``sample_valid`` low, apply the primary inputs of the
   pattern and give one capture pulse at the 40 ns period.
#. Unload the pattern and load the next at once. Drive ``sample_valid`` high.
   Before the first shift edge ``soft_data[k]`` already shows the last cell of
   chain k, and the cell at position p of a chain of length L appears after
   L - 1 - p shift edges. Strobe the scan outputs between 20 ns after a
   rising edge of ``core_clk`` and the next rising edge.
#. Repeat the capture and the unload for every pattern, and unload once more
   after the last one.
#. Drive ``test_mode`` low and pulse ``rst_n`` before you use the chip again.
   A scan test leaves arbitrary values in the BIST sequencer, ``bist_mode``
   among them.

Change ``sample_valid`` from 0 to 16 ns after a rising edge of ``core_clk``,
as you do the scan inputs. ``make check-layout`` reports the enable's worst
setup and hold slack in capture at slow and fast: in releases 1.2 and 1.3, +11.074 ns
and +0.481 ns on all 10,655 pins. Release 1.1 held the enable constant in
both modes, so in that layout the change is not timed.

The clock gates are ``sg13g2_slgcp_1`` cells with the scan enable on their
test enable, so every gated clock runs while you shift. In capture the gates
follow their functional enables.

SRAM macros in scan test
~~~~~~~~~~~~~~~~~~~~~~~~

The twelve SRAM macros are not scanned. The collar registers in front of each
macro are on the chains, so each macro's enables are gated with the scan
enable to keep it idle while you shift:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Shift
     - Capture
   * - ``A_MEN``
     - 0
     - the collar's enable, as in function
   * - ``A_BIST_MEN``
     - 0
     - the collar's BIST port enable, as in function
   * - ``A_BIST_EN``
     - 0
     - 0

``A_BIST_EN`` is held low for as long as ``test_mode`` is high, because the
SRAM datasheet allows it to change only next to idle cycles and the BIST does
not run in test mode. A capture cycle can still read or write a macro, so a
scan test destroys the contents of the banks and the pilot macros, and the
pattern generator must treat their read data as unknown. The scan shift
simulation of the final netlist checks that no ``A_MEN``, ``A_BIST_MEN`` or
``A_BIST_EN`` pin of the twelve macros changes from the first shift cycle to
the last.

Chains
~~~~~~

All flip-flops of the core and sample domains are mux-D scan flip-flops
(``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2``) on 16 chains. The chains are
stitched after placement, in placement order, and differ in length by one cell
at most. In releases 1.2 and 1.3 they hold 640 or 641 flip-flops each (chain table
below); in releases 1.0 and 1.1, 633 or 634.

Within a chain the flip-flops of one domain come together, so a chain passes
between the two clock trees at most once. A lockup latch (``sg13g2_dllrq_1``)
is placed at that crossing. Its gate is the clock of the launching flip-flop,
and it is transparent while that clock is low, so the first flip-flop of the
other domain receives the bit half a cycle after launch and skew of up to half
a cycle between the trees cannot cause a hold failure. The latch is not a
shift stage and does not count in the chain length. In releases 1.2 and 1.3 the only
lockup latch is ``scan_lockup_15_0``, between the 524 core-domain
flip-flops of chain 15 and its 117 sample-domain flip-flops, ahead of
position 524. In releases 1.0 and 1.1 it was ``scan_lockup_13_0``, ahead of
position 517 of chain 13.

The scan input of each chain passes through an ``sg13g2_and2_1`` with
``test_mode`` at the chain head, which holds the first flip-flop's scan input
low in the functional modes. The last flip-flop of each chain drives an
``sg13g2_mux2_1`` in front of its ``soft_data`` pad, and the mux selects the
chain while ``test_mode`` is high.

These registers are treated differently:

- The TAP controller and its registers (59 flip-flops) and the 14 status
  synchronizers to the TAP (28 flip-flops) run on ``jtag_tck``, which is not a
  shift clock. They are scan flip-flops with their scan enable and scan input
  tied low, and are kept off the chains.
- The start and TAP reset synchronizers (two) run on ``core_clk`` and are on
  the chains. The BIST sequencer runs on ``core_clk`` through a clock gate
  whose test enable is the scan enable, so it shifts and captures like the
  rest of the core.
- No chain ends on the first stage of a synchronizer. The last flip-flop of a
  chain also drives the long scan-out net to its pad, and that load would slow
  the output of a first stage and take time from metastability resolution in
  functional operation.

Chain description
~~~~~~~~~~~~~~~~~

``make handoff`` traces the chains in the final database and writes them
beside the other hand-off views as ``lipari_demod_scan_chains.json``. The
file names the design and the database it was traced from, and holds one
object for each chain:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``chain``
     - chain number, 0 to 15
   * - ``scan_in``, ``scan_out``
     - scan input and scan output pins (``sample_i[0]``, ``soft_data[0]``)
   * - ``length``
     - number of scan flip-flops
   * - ``scan_out_latch``
     - lockup latch between the last flip-flop and the scan output, or null
   * - ``cells``
     - the scan flip-flops in shift order, position 0 first

and one object for each cell:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``instance``
     - instance name as in the netlist, without escapes
   * - ``cell``
     - library cell
   * - ``clock``
     - root of its clock tree
   * - ``scan_in_pin``, ``scan_out_pin``
     - ``SCD``, and the output that shifts on (``Q``)
   * - ``lockup_latch``
     - lockup latch between the previous flip-flop and this one, or null

The trace stops without writing the file if a scan input is open or driven by
logic, a flip-flop shifts into two flip-flops, a chain does not reach its scan
output, or a scan flip-flop is on no chain and not tied off. The scan shift
simulation (``make scan-shift``) reads this file and flushes every chain of
the final netlist with it, so the file you receive is the one that was checked
against the netlist.

Chain order
~~~~~~~~~~~

Position 0 is the cell next to the scan input. A lockup latch is listed with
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

Bit 0 always captures 0. A scan that shifts in zeros, or one that passes from
Capture-DR to Update-DR without shifting, therefore has no side effect. A
start request during a run is ignored.

``running``, ``done`` and ``fail`` come from ``core_clk`` through a
two-stage synchronizer each, and a read shows them as they were up to two TCK
cycles earlier. They are quasi-static. ``done`` is set two cycles after the
last compare has landed in the collars, so once you read ``done`` as 1 the
``fail`` bits are final. While a run is going on, read only ``running``.
``done`` and ``fail`` stay until the next start, a TAP reset or ``rst_n``.

Memory BIST
-----------

Running the BIST
~~~~~~~~~~~~~~~~

``core_clk`` must run at its functional rate with ``test_mode`` low.

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with TMS high.
#. Load the instruction 1000.
#. Scan 16 bits into the MBIST register with bit 0 set. The run starts at
   Update-DR.
#. Wait at least 45 us at 115.2 MHz, then scan zeros through the MBIST
   register until ``done`` reads 1.
#. Read ``fail[11:0]`` (below).
#. Reset the chip with ``rst_n`` before you use the datapath again, because
   the BIST has overwritten the banks and has stopped the datapath.

The run takes 5,128 ``core_clk`` cycles from the cycle in which the BIST
enable is set to ``done``. The start request crosses into ``core_clk`` in
three cycles, or four when the first synchronizer stage resolves late, so the
total from Update-DR to ``done`` is 5,131 or 5,132 cycles (44.5 us), as
measured by the unit testbench. The top-level bench polls the register through
the TAP and first read ``done`` 5,181 cycles after Update-DR in the second
sign-off pass (run ``mbist``).

Reading the result
~~~~~~~~~~~~~~~~~~

A set fail bit marks a macro that read at least one word that differed from
the expected value. A register of 0x0002 is a passing run.

.. list-table::
   :header-rows: 1

   * - Register bits
     - Fail bits
     - Macros
     - Instances
   * - 13:4
     - ``fail[9:0]``
     - burst banks 9 to 0
     - ``u_core.u_banks.g_bank[b].u_collar.u_sram.u_macro``
   * - 15:14
     - ``fail[11:10]``
     - pilot macros 1 and 0
     - ``u_core.u_banks.g_pilot[p].u_collar.u_sram.u_macro``

Bank b is on ``fail[b]`` (register bit b + 4), and pilot macro p on
``fail[10 + p]`` (register bit p + 14).

The top-level bench checks the fail bits with the run ``mbist_fault``, on the
RTL and on the final netlist. It holds one bit of bank 3 stuck at 0 (address
301, bit 45) for the whole run, and one bit of pilot macro 1 stuck at 1
(address 511, bit 19) from the first operation of M5. That word is the last
one M5 reads, so the pilot fail bit is set by the last compare of the run.
The run passes when the first read that shows ``done`` gives 0x8082 (fail
bits 3 and 11), six further reads give the same value, every macro has seen
2,560 reads and 2,560 writes at its BIST pins, and a second run without faults
reads 0x0002.

March C-
~~~~~~~~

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

The BIST sequencer runs on ``core_clk`` through a clock gate that opens only
during a run. ``jtag_tck`` and ``core_clk`` are asynchronous, and the only
paths between them end at the first stage of a synchronizer.

Stopping a run
~~~~~~~~~~~~~~

``jtag_trst_n`` low, or Test-Logic-Reset reached with TMS, stops a run. The
reset reaches ``core_clk`` through a synchronizer. The BIST enable is cleared
three cycles after the TAP reset (four when the synchronizer resolves late),
and ``bist_mode`` falls two cycles later, after a cycle with no operation at
the macros. ``done`` stays 0, and once you load MBIST again the register
reads 0x0000. To stop a run with ``jtag_trst_n`` alone, hold it low for at
least 20 ns, or keep TMS high so that the TAP stays in Test-Logic-Reset.

TAP at power-up
~~~~~~~~~~~~~~~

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
