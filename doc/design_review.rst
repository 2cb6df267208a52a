Design review
=============

The plan was reviewed before design work against the customer's requirement
alone, by working concrete cases through it. A second reading of the plan
added cases S1 to S5, and a review of the first full layout pass added R1 to
R3. Each row gives the failing case, its severity, the fix
that the design now has, and the test or run that covers it. The status of
each test is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The east side of a 2,350 um core has about 26 pad slots of 80 um, six
       of them facing the keep-out, and the soft-bit port needs 23 signal pads
       besides supply pads.
     - high
     - Soft-bit pads may face the keep-out, with their nets in the gap between
       the pad row and the core, entering the core below the keep-out. The
       pad script counts the slots of each side and stops on overflow.
     - floorplan run (picture and pad report); floorplan check of pad sides
       and keep-out in CI
   * - DR2
     - The lanes draining slot n-1 read slot n's channel plan and demodulate
       four 8PSK bursts as one 16QAM burst.
     - high
     - A pending register set promoted at each taken strobe, a settings
       record per slot, and a burst descriptor that carries width and
       modulation to the lane and the demapper.
     - bench run ``plans``, word for word against the model
   * - DR3
     - A TAP that powers up in an unknown state with ``jtag_trst_n`` high
       holds the BIST enable, and every functional SRAM access is lost.
     - high
     - The BIST enable is a core register cleared by ``rst_n``, set only by a
       synchronized start request and cleared at the end of the run or by a
       TAP reset.
     - bench run ``notap``; four-state reset simulation (run ``notap`` of the
       Icarus check); every bench run on the synthesized and the final
       netlist from random and all-ones starts (sign-off ``gatesim``)
   * - DR4
     - A 25 ns TDO budget against the rising edge of TCK leaves nothing for the
       flip-flop and pad, because TDO changes on the falling edge 25 ns
       before it.
     - high
     - TDO, TMS and TDI are constrained against the falling edge of
       ``jtag_tck``, as JTAG timing is given in datasheets.
     - sign-off timing of the JTAG ports in every mode; bench run ``mbist``
   * - DR5
     - An early strobe, or a source that outruns the drain, writes slot n+2
       into banks of slot n that the lanes have not read.
     - high
     - A bank or pilot macro returns to the writer only after its slot has
       left the chip. Samples for a bank that is not free are dropped and
       counted, early strobes are ignored and counted, and the status words
       report both.
     - bench runs ``early_strobe`` and ``outrun``
   * - DR6
     - In test mode the sample tree hangs below the core tree, and a chain
       hop from a core flip-flop to a sample flip-flop fails hold.
     - medium
     - A lockup latch clocked by the launching tree at every crossing in
       either direction, the test clock mux fed from the root of the core
       tree, and hold repair with the shift and capture constraints.
     - scan shift simulation of the final netlist (all 16 chains flush);
       sign-off hold in shift and capture, which misses by up to 0.36 ns on
       19 to 41 endpoints in the first routed pass
   * - DR7
     - ``rst_n`` rises while ``core_clk`` is stopped, and the sample port
       takes words while the core behind it is still in reset.
     - medium
     - The sample domain's reset synchronizer takes the core domain's
       synchronized reset as its input.
     - bench run ``resets``
   * - DR8
     - Collars with their own write registers need seven rows in a 70 um
       channel, leaving 15 um halos, and global route fails between stacked
       SRAMs.
     - medium
     - Write data and address registers are shared per stack, so a collar is
       its read registers, BIST compare and a few controls; the channel width
       and halos are derived in the floorplan script.
     - global route of the placed floorplan: no overflow on any layer (run
       ``global_route_trial``)
   * - DR9
     - One leaf buffer for the 22 soft-bit registers and the ``soft_clk``
       toggle register has a fanout of 23 against the kit's limit of 8.
     - medium
     - The registers are clustered at the middle of the east pads and fed by
       a sub-tree of one driver and three leaves.
     - sign-off electrical and timing checks of the soft-bit port; the
       first routed pass found the registers 0.98 ns from the core mean, and
       the second pass, with the sub-tree built and balanced to the mean,
       passes the port skew check (sign-off ``clocks``)
   * - S1
     - The strobe that ends slot n comes six core cycles after its last
       sample, while the estimator still has slot n's last pilots to do, and
       promotes slot n+1's channel plan.
     - high
     - The front end takes a settings record per slot from a queue when it
       starts the slot and keeps it until the slot is done; nothing after the
       front end reads the registers.
     - bench run ``plans`` (strobe right after the last sample, plan changed
       at the boundary)
   * - S2
     - The tag of each sample of a 50 or 100 kHz channel is not defined, so
       a source and the chip can order them differently.
     - high
     - Sample k of a channel on first tag f and width w carries tag
       f + (k mod w); the front end and the lanes reassemble in that order.
     - bench run ``wide``
   * - S3
     - Nothing on either port separates packets from samples or soft bits.
     - high
     - ``{sample_slot, sample_valid}`` gives idle, sample, strobe and
       configuration word; ``{soft_valid, soft_last}`` gives idle, soft bits,
       last soft bits and status word; a configuration packet is one word.
     - every bench run
   * - S4
     - Every read of the BIST result passes Update-DR and starts BIST again.
     - medium
     - The private register has a start bit; only an Update-DR with the bit
       set and no run active starts BIST, and status reads shift in zeros.
     - bench run ``mbist`` (polls during the run)
   * - S5
     - Power taken over the whole workload run includes the slot-end load for
       only a fifth of the time, so the static drop is judged at about a fifth
       of the lane and port power.
     - high
     - The workload run marks the drain of the slot with two figures, and the
       power window of sign-off runs from one to the other; the MBIST run
       likewise marks the March run.
     - sign-off power and IR drop with the drain window (0.80% at 87.8 mW)
       and a second run with the MBIST window (1.20% at 101.3 mW)
   * - R1
     - Every macro is accessed at random while scan patterns shift, and
       ``A_BIST_EN`` changes without the idle cycles that the SRAM datasheet
       asks for: 12 macros selected at 25 MHz on random addresses, which a
       tester sees as shift power and undefined macro behaviour.
     - high
     - Every macro is held deselected (``A_MEN`` and ``A_BIST_MEN`` low) while
       the scan enable is high, and ``A_BIST_EN`` is held low through the
       whole of test mode.
     - scan shift simulation of the final netlist: it fails if any macro's
       ``A_MEN``, ``A_BIST_MEN`` or ``A_BIST_EN`` toggles during shift, seen
       failing on the second pass's netlist without the hold (36 of 36 pins
       toggled); on the release run's final netlist with the hold, 0 of 36
       pins toggle or go unknown while the 16 chains shift, PASS
   * - R2
     - The drop analysis takes as feeds only the supply pads whose straps
       reach the net's top layer, so the north and south VSS pads, whose
       straps end on TopMetal1, feed nothing and the VSS figure is
       pessimistic.
     - medium
     - Each TopMetal1 pad strap is lifted to TopMetal2 over the pad rail with
       a via array, and its pin is on TopMetal2, so all six VDD and six VSS
       pads feed the analysis.
     - sign-off ``ir`` for the slot-end peak and the memory BIST case, each
       under 1.6%; with the lifted straps on the release run's layout, 0.49%
       at 102.0 mW and 0.54% at 112.2 mW, both worst on VSS
   * - R3
     - Routed nets that cross the north and south macro rows detour at up to
       five times their estimated capacitance, which the ECO stage then
       buffers.
     - medium
     - Collar registers are placed at their macro pins. TopMetal1 open to
       signals was tried at global route and not adopted.
     - global route of the third pass with and without TopMetal1: TNS -356
       to -301 ns, but the north read bus from -1.93 to -6.09 ns and 216 to
       334 slew and capacitance lines; release 1.0 routed with the collar
       registers at their pins: setup before the ECO -0.729 ns on 24
       endpoints (second pass -4.015 ns on 144), detour buffers 73 and 20 in
       the ECO's two passes (second pass 122 and 43)
