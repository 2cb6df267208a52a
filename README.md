# Lipari-DEMOD

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations, built as
a packaged part in IHP SG13G2. It takes the samples of four antenna sectors
(16 channel units of 19.2 ksymbol/s) on a source-synchronous port, stores each
slot in ten burst banks, finds and estimates every burst, equalizes it in two
lanes and returns 4-bit max-log LLRs on a forwarded-clock soft-bit port. The
core runs at 115.2 MHz, with 78 pads, full scan and memory BIST through an
IEEE 1149.1 TAP.

![Current layout](runs/lipari_layout.png)

The picture is the GDS of release 1.3 with seal ring and fill, drawn by
`make layout-render` (`scripts/layout_render.py`) in the release run.

The specification (`doc/plan.rst`), interface, integration notes, test
description, design review and status are in `doc/`, and the run table, run
records and layout pictures in `runs/`.

## Targets and results

The figures are from the release 1.3 run ([record](runs/topmetal2_rings.rst)):
release 1.2's design with the TopMetal2 rings 5.0 um apart, built stage by
stage in one build folder with the stage keys of `2896d19`, and its sign-off
batch at `8626b20` (equal stage keys). Every sign-off figure equals that of
release 1.2 ([record](runs/repair_layout.rst), third run) at the precision
the sign-off reports; `runs/signoff.csv` holds them, and the release 1.3
run wrote the same values.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Core clock at slow 1.08 V, 125 C, 5% OCV | 8.68 ns, WNS >= 0 | met, +0.034 ns in func and mbist (lane 0's phase loop, `factor_i[1]` to `error_i[8]`), with seven clock leaves delayed by name ([repair run](runs/repair_layout.rst)). Typical +0.658 ns, fast +0.918 ns | sign-off `slack` |
| Hold, every mode, every corner | >= 0 | met in all 12 mode and corner pairs, +0.037 ns at least (fast, at an SRAM data input of pilot bank 0, in func, mbist and capture) | sign-off `slack` |
| Scan shift and capture at 25 MHz | met | setup +0.217 ns at slow (the reset's maximum delay from `rst_n`). Hold at fast +0.041 ns (shift) and +0.037 ns (capture) | sign-off `slack` |
| Drain of a 16QAM slot after its strobe | 23,040 cycles (200 us) | 16,393 cycles | bench `workload` |
| March C- on all 12 macros | 12,000 cycles | 5,181 cycles polled | bench `mbist` |
| Cells | about 53,000 logic cells, sign-off ceiling 64,000 | 54,810 logic cells (114,068 with synthesis buffers), 83,032 standard cells placed and routed | sign-off `size`, `placement` |
| Utilization at global placement, before the clock tree | 53% +-1 | 54.00%. Routed 57.87% with the tree, repair, hold buffers and diodes (reported, not judged) | `make check-layout`, sign-off `placement` |
| Core register skew at slow (specification, Clock trees) | 0.40 ns | **missed**, 0.781 ns routed and extracted. Five attempts on earlier layouts did not meet it (Status, below) | `make clock-tree-report-routed`, `make clock-tree-report` |
| Core aspect ratio, die | at most 1.2, die at most 10,145,254 um2 | 1.19. Core 2,508.48 x 2,109.24 um, die 3,388.80 x 2,993.76 um (10,145,254 um2), fixed by the outline of the frozen RTL | sign-off `goals`, `make check-layout` |
| Keep-out, a fifth of the core width, northeast | no cell, only top-metal straps | met: 501.6 um square with no cell, and on the final GDS no shape inside but the TopMetal1 and TopMetal2 straps; the kit's density rules pass. Release 1.1 had fill inside it (Repairs in release 1.2, below) | `make check-keepout`, `make check-layout`, sign-off `drc` |
| Scan enable change between shift and capture | scan input budget, 16 ns in, setup and hold | met: timed in capture on all 10,655 scan enable pins, setup +11.074 ns at slow and hold +0.481 ns at fast with the final extraction. Release 1.1 timed it in no mode | `make check-floorplan`, `make check-layout`, sign-off `slack` |
| Pads | 78, sides as specified | 54 signal and 24 supply pads on their sides | `make check-layout` |
| Signal layers | Metal1 to TopMetal1 | Metal2 to Metal5 routed (4.934 m), no signal above ([first route](runs/route_first.rst)) | sign-off `routing` |
| Bench runs on the RTL | all pass | 17 of 17 items, 12 runs including the memory BIST fault run, on the repaired RTL. Release 1.1's RTL fails the `lead` run (lost status record, shared settings) | sign-off `bench` |
| Bench runs on the synthesized and the final netlist | all pass | 24 of 24 | sign-off `gatesim` |
| Final netlist against the synthesized one, and against the RTL | equal | pass, 6 of 6 and 7 of 7 items | sign-off `equiv`, `rtl` |
| Structure and clock-domain crossings | clean | pass, every crossing listed | sign-off `structure`, `crossings` |
| Line and branch coverage | 90% | 98.54% lines, 96.15% branches | sign-off `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 (one equivalent) and 18 of 20 | sign-off `mutants` |
| Static IR drop, slot-end peak and memory BIST | 1.6% at simulated power | 0.51% at 102.8 mW (slot-end peak), 0.55% at 112.7 mW (memory BIST, the heavier case) | sign-off `power`, `ir`, `make signoff-ir-mbist` |
| Scan chains | 16 within 2% | 16 chains of 640 to 641 flops (0.16%), one lockup latch, all flushed on the final netlist with the hand-off chain description | `make scan-shift`, `make check-layout` |
| Scan wire share | under 5% | 4.31% (212,687 of 4,933,837 um) | `make check-layout` |
| Hold buffers | under 8% of cell area | 1,360 buffers, 1.62% | `make check-layout` |
| Port register skew | 3% of the period or 500 ps (with macros) | sign-off port skew passes at every corner. Spread within a port at slow 0.010 ns (sample), 0.013 ns (soft-bit), 1.032 ns (JTAG) | sign-off `clocks`, `make check-layout` |
| Clock pin slew | 150 ps at typical | 134 ps at most (a status synchronizer on the TCK tree) | sign-off `clocks` |
| Slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner, 37 of 37 items | sign-off `electrical` |
| Routing, antennas, placement, macros, grid | clean | pass, with no short, open or router marker | sign-off `routing`, `antenna`, `placement`, `macros`, `grid` |
| Antennas with no credit for diffusion joined above the layer judged | no gate over the ratio of 200 | 0 markers on the release GDS, after the antenna stage ([antenna stage](runs/antenna_stage.rst)) | `make strict-antenna` |
| DRC (the kit's main rules and density), LVS | clean | DRC 0 markers on 591 rules with density (extra rules not run). LVS 25 of 25 items | sign-off `drc`, `lvs` |
| TopMetal2 space beside wide lines (the kit's design rules, 5.25, TM2.bR) | 5.0 um beside a line wider than 5.0 um over a run above 50 um | met: 0 markers on the final GDS, with the 10 um VDD and VSS rings 5.0 um apart on TopMetal2, and 0 on the grid stage. Release 1.2 **misses** it with 2 markers, where those rings stand 4.0 um apart (Known issues, below; [record](runs/topmetal2_rings.rst)) | `make topmetal2`, `make topmetal2-grid` |

## Status

Closed: the specification, interface, bit-exact reference model, full RTL at
`LANES` = 2 (frozen at `44f9bb8`, with the repairs that the specification's
RTL freeze table lists) and bench, the physical flow to the GDS with seal ring
and fill, the antenna stage and the strict antenna reading, the hand-off
views, the scan shift simulation of the final netlist, release 1.0 with its
sign-off, a clean rebuild with SIGNOFF PASS, release 1.1, release 1.2, the
layout of the repaired RTL, with SIGNOFF PASS, and release 1.3, its layout
with the TopMetal2 rings 5.0 um apart, with SIGNOFF PASS and no TM2.bR
marker. The figures above are those of release 1.3 (tag `v1.3`).

### Known issues

- `lipari_demod:drc:rule/TM2.bR`: the release 1.2 GDS breaks the kit's
  TopMetal2 rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run
  of more than 50 um) twice, at (1694.40, 422.26) and (1694.40, 2571.50):
  the 10 um VDD and VSS rings on TopMetal2 are 4.0 um apart along the south
  and north sides. The sign-off command's `drc` does not check this rule;
  `make topmetal2` does. Release 1.3 keeps 5.0 um between the TopMetal2
  rings, and `make topmetal2` finds 0 markers on its final GDS. Releases 1.0
  and 1.1 have the same ring settings and core outline, so their rings are
  4.0 um apart in the same places; `make topmetal2` has not been run on
  their GDS ([record](runs/topmetal2_rings.rst)).

Open, with details in [status](doc/status.rst):

- The routed core register skew misses its target: 0.781 ns at slow in
  releases 1.2 and 1.3 against 0.40 ns. Five attempts on earlier layouts missed it: the
  balance through the clock gates ([tree](runs/clock_tree_balance.rst)), a
  routed-tree balance on estimates ([touch-up](runs/post_route_touchup.rst)),
  master swaps on the extraction ([swaps](runs/routed_clock_balance.rst)),
  clock nets on Metal4 and Metal5 ([layers](runs/clock_route_layers.rst)) and
  a bound on the tree's net length ([bound](runs/clock_net_bound.rst)).
- 302 SRAM inputs still have their diode or driver joined above Metal2
  (traced at 47.8 or less against 200), so the antenna stage's first
  rule is not met for them ([antenna stage](runs/antenna_stage.rst)).
- The setup margin at slow is thin against the specified 0.26 ns setup
  uncertainty and 5% OCV.
- Signals use Metal2 to Metal5 only ([first route](runs/route_first.rst)),
  and the kit's extra DRC rules have not been run on the release GDS.
- The lane loop retiming trial is not in the release, because its
  equivalence proof is undecided ([retiming](runs/lane_loop_retiming.rst)).
- The memory BIST fault run sees `done` only as often as the TAP polls, four
  mutants survive with no test, the detector can synchronize a burst one
  sample early, `SYNC_MIN` at 52 takes about 0.1% of noise-only units as
  bursts, scan shift is simulated without delays, and a redundant soft-bit
  gate is left in the RTL.

## Release 1.3

Release 1.3 (tag `v1.3`) is release 1.2's RTL, constraints and flow with
the core ring's TopMetal2 sides 5.0 um apart (`grid_ring_spacing` in
`flow/settings.tcl`), so that it meets the kit's rule TM2.bR; the TopMetal1
sides stay 4.0 um apart. The outer VDD ring moves 1 um outwards on the south
and north sides, and two VDD pad fingers grow to reach it. The layout was
rebuilt from synthesis in one build folder ([record](runs/topmetal2_rings.rst)).
The sign-off batch's targets with `make topmetal2` and `make
topmetal2-grid`, at `8626b20` on that build folder, printed:

    TOPMETAL2 PASS: 0 TM2.bR markers in lipari_demod, 6134 TopMetal2 polygons, 199 wide, 0.3 min
    SIGNOFF PASS lipari_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At the release commit `0c262b1`, on the same build folder (equal stage keys,
so no stage was rebuilt), `make -k signoff-full topmetal2` printed the same
TOPMETAL2 line and, with the run's figures compared against
`runs/signoff.csv`:

    SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every sign-off figure, the strict antenna reading, the scan shift run and
the layout checks read as on release 1.2; the routed core register skew,
0.781 ns at slow, still misses its 0.40 ns target and stays in
`signoff/pending`. The chip does not meet every target of its
specification.

## Repairs in release 1.2

Release 1.2 mends five faults of release 1.1 in its RTL, constraints and
flow. Each has a test that fails on release 1.1's sources and passes on the
repair:

- A strobe is taken only while the status queue can keep the record of the
  slot that it ends; otherwise it is ignored and counted in status word 2
  (interface, Slots and strobes). Release 1.1 dropped the fifth ended slot's
  record and framed every later status packet one slot late until `rst_n`.
  Bench run `lead`.
- The settings queue to the front end is three deep, so with the front end
  and the holding stage it keeps the settings of every slot that can be
  unfinished there (interface, Slots and strobes). Release 1.1 demodulated
  the fourth of four slots that start while the front end finishes the
  oldest with the settings of the slot before it. Bench run `lead` and the
  input unit bench.
- At `LANES` = 3 the output unit's word queue has eight entries, so three
  lanes keep one symbol every four cycles (4.36 before). The design at two
  lanes is unchanged. Output unit bench at three lanes.
- Capture no longer holds `sample_valid`, so the scan enable's change between
  shift and capture is timed from its pad to all 10,655 scan enable pins,
  and the tree stage's hold repair puts delay cells before the enable gate.
  `scripts/check_scan_enable.tcl` in `make check-floorplan` and `make
  check-layout`.
- Fill stays out of the keep-out: the Metal2 fill square is larger so the
  density windows beside it meet the kit's minimum, and the finish stage
  takes out the row-end fill cells whose NWell and implant reach 0.24 um into
  it. `make check-keepout` on the final GDS.

Users of release 1.1 should keep `MIN_SLOT` at or above 4,096 words, which
avoids the lost record and the shared settings, and read the integration
notes (Open items) for its scan enable and keep-out.

## Release 1.2

Release 1.2 (tag `v1.2`) is the layout of the repaired RTL
([record](runs/repair_layout.rst), third run). It was laid out once, from
synthesis, in one build folder, with the stages after the skew stage built
again at the commits that the record names: the global route runs without the router's
pin access, whose update stopped the setup repair there on this netlist; the
touch-up takes the ECO's chains of single-load rebuffers out
(`flow/unchain.tcl`); the skew stage's seven entries were chosen on this
layout with `scripts/skew_probe.tcl`; the trim takes out a new SRAM pin
buffer that finds no room while its pin is within the limit; a third trim
pass judges the scan enable nets in capture, where they switch
(`make trim3`); and the finish fills the rows with the larger fill cells
first, for the Activ density of the windows beside the empty keep-out. The
capture mode's crossings entry for the TAP reset and MBIST start
synchronizers gives its reason in the sign-off configuration. The first
sign-off batch on this layout failed on those three items, and each repair
follows from its failure ([record](runs/repair_layout.rst)). `make -k
SIGNOFF="signoff run signoff/lipari_demod.toml --record"` with the sign-off
batch's targets, on that build folder at `656957c` (equal stage keys, so
no stage was rebuilt), printed:

    SIGNOFF PASS lipari_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own target for the routed core register skew is missed
(0.781 ns at slow against 0.40 ns) and is kept in `signoff/pending`. The
sign-off command passes, but the chip does not meet every target of its
specification. Setup and hold, timed with the routed clocks at every corner,
pass.

The skew entries of release 1.1 name nets of a netlist that is no longer
built; `flow/useful_skew.tcl` at `08764af` (tag `v1.1`) holds them.

## Release 1.1

Release 1.1 (tag `v1.1`) is the clean rebuild's layout with the antenna
stage after the skew stage (`make antenna`, [record](runs/antenna_stage.rst)).
The stage traces each routed net as the metals are etched, moves the diodes
of every SRAM input net whose diode or driver joins above Metal2 into the
rows under the pins, gives each standard-cell gate traced near the ratio a
diode under its wire, and then repairs the slew, capacitance and hold that
the diodes change. The strict antenna reading (`make strict-antenna`) is in
the sign-off batch. The post-route procedures are in one script
(`flow/post_route.tcl`), the tree stage defines its procedures before it uses
them, and `flow/` holds only the flow's own scripts.

The release run ([record](runs/release_1_1.rst)) rebuilt the chip from an
empty build folder (the stages through the skew stage at `f829a21`, on a
loaded machine, and the rest at `10f5770`). Every stage database through the skew stage equals the
clean rebuild's checksum, so the script changes leave the layout unchanged.
Its strict antenna reading finds 0 markers, against 4 gates before the
antenna stage. The release commit is `08764af` (tag `v1.1`), which holds
these figures and the sign-off figures recorded from that layout in
`runs/signoff.csv`. `make signoff` at the release commit, with the release
run's stage databases (equal stage keys, so no stage was rebuilt), printed:

    SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own target for the routed core register skew is missed,
0.700 ns at slow against the specification's 0.40 ns after five attempts, and
is kept in `signoff/pending`. The sign-off command passes, but the chip does
not meet every target of its specification. Setup and hold, timed with the
routed clocks at every corner, pass.

The clean rebuild of release 1.1's predecessor layout, at `de19322`, is
recorded in [clean rebuild](runs/clean_rebuild.rst).

## Release 1.0

Release 1.0 (tag `v1.0`) is an older layout, built by `make signoff` in a
clean checkout of `81c30e3` (5 h 25 min on this machine). The commits from
there to the tag change only the sign-off configuration, the pending rows and
the documents, so a clean checkout of the tag rebuilds this layout. With three
configuration items corrected at `db2d743`, its sign-off gave SIGNOFF OPEN
(27 passed), with setup at slow (-0.020 ns), 19 slew pins, one capacitance
item and four fanout items open ([release 1.0](runs/release_1_0.rst)).

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, run by CI, is `make ci`. It runs `signoff run
signoff/lipari_demod.toml --only lock,design,bench,coverage,mutants`, the unit
benches, the four-state reset simulation, the flow through global placement
and chain stitching, the floorplan, chain and scan enable checks, the TopMetal2 wide-space check on the
power grid stage (`make topmetal2-grid`), the sign-off `size` check
on the synthesized netlist and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make vectors` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | runs the top-level bench locally (`tb/run.sh`) |
| `make units` | runs the unit benches under `tests/`, and the TopMetal2 check on its test layouts (`tests/topmetal2/run.sh`) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `droute`, `eco`, `touchup`, `skew`, `trim`, `trim2`, `antenna`, `trim3`, `finish` | the physical flow, one database per stage in `build/flow/` |
| `make eco` | repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`build/flow/9_eco.odb`). In this and the later post-route stages, the steps that only read the database (the extraction at each corner, the reports) run side by side, each into its own log |
| `make touchup` | the post-route touch-up after the ECO's antenna rounds, with the setup repair's rebuffer chains taken out before and after its own setup repair (`flow/unchain.tcl`) (`build/flow/9_touchup.odb`) |
| `make skew` | clock leaves delayed by name on the touch-up's routed database, each entry with its reason (`flow/useful_skew.tcl`), then routing, antennas and reports (`build/flow/9_skew.odb`) |
| `make trim`, `make trim2` | the two passes of the post-route trim after the skew stage: sizing on the extracted wires, the last SRAM input and slew buffers, routing and antennas (`build/flow/9_trim.odb`, `9_trim2.odb`) |
| `make antenna` | the post-route antenna stage after the second trim pass: diodes joined at or below the metal that collects the antenna area, the slew, capacitance and hold repairs they need, and a trace of the result (`build/flow/9_antenna.odb`, `9_antenna_trace.rpt`) |
| `make trim3` | the trim's edits judged in capture, where the scan enable nets switch: nets over their slew or capacitance limit there buffered beside the driver, then routing, antennas and reports (`build/flow/9_trim3.odb`) |
| `make finish` | fills the rows again with the larger fill cells first, for the Activ density beside the empty keep-out, takes out the fill cells at the keep-out's edge, and writes the final database, DEF and netlist (`build/flow/final/`) |
| `make topmetal2` | the TopMetal2 space beside wide lines (TM2.bR), which the sign-off's rule deck leaves out, on the final GDS, with the project's deck `scripts/topmetal2_wide_space.drc` (`scripts/topmetal2_wide_space.py`). It fails on any marker |
| `make topmetal2-grid` | the same check on the power grid stage, streamed to GDS with the cells' LEF abstracts (`scripts/grid_gds.py`) |
| `make strict-antenna` | the strict antenna reading of the final GDS (`scripts/strict_antenna.py`), the kit's antenna deck without credit for diffusion joined above the layer judged. It fails on any marker |
| `scripts/skew_probe.tcl` | run by hand (command in its header): the clock leaves on which setup misses end at slow, with each leaf's room for a later clock, from which the skew stage's entries are chosen |
| `scripts/clock_estimate_error.tcl` | run by hand (command in its header): the error of placement estimates of the core registers' clock arrivals against the extraction, for several clock wire values |
| `make congestion-map` | the global route's congestion map, `build/flow/8_groute_congestion.png` |
| `make gds` | streams `build/flow/final/final.gds` with seal ring and fill, and no fill in the keep-out |
| `make check-keepout` | fails on any shape inside the keep-out of the final GDS other than the TopMetal1 and TopMetal2 straps (`scripts/check_keepout_gds.py`) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist, the constraints of every mode, the scan chain description and a manifest in `build/flow/handoff/`. It fails on a missing or empty view |
| `make clock-tree-report` | skew and insertion delay of each clock tree at slow and fast on the tree stage's database (`build/flow/clock_tree_*.rpt`). `CLOCK_ODB` with `CLOCK_SPEF` names another database and its extraction, or with `CLOCK_GUIDE` a global-routed database and its guides |
| `make clock-tree-report-routed` | the same on the third trim pass's routed database with its extraction (`build/flow/clock_tree_routed_*.rpt`) |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets, and fails on a scan enable pin without setup and hold checks in capture (`scripts/check_scan_enable.tcl`) |
| `make check-layout` | hold buffers, scan wire share, port register skew and the floorplan items on the final database, and the utilization on the stitched database (the routed figure reported beside it); the scan enable's worst setup and hold slack in capture at slow and fast with the extracted wires |
| `make scan-shift` | flushes patterns through all 16 chains of the final netlist with the chain description, and checks that no macro enable toggles during shift (Icarus) |
| `make signoff-early` | the sign-off command's early checks on the placed database |
| `make signoff` | rebuilds everything to GDS, runs the full sign-off, the MBIST power case and the project's own scripts. It ends with an error while one of those scripts fails |

`make signoff` should have the machine to itself, because its `rtl` check
failed once beside a CI run ([release 1.0](runs/release_1_0.rst)). `build/`
holds every generated file, including the hand-off views, and is not committed.
