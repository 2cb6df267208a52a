# Lipari-DEMOD

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations, built as
a packaged part in IHP SG13G2. It takes the samples of four antenna sectors
(16 channel units of 19.2 ksymbol/s) on a source-synchronous port, stores each
slot in ten burst banks, finds and estimates every burst, equalizes it in two
lanes and returns 4-bit max-log LLRs on a forwarded-clock soft-bit port. The
core runs at 115.2 MHz, with 78 pads, full scan and memory BIST through an
IEEE 1149.1 TAP.

![Routed layout](runs/lipari_final.png)

The design is **not signed off**. It is routed to a GDS with seal ring and
fill, and the first sign-off pass has been run on it check by check. What
passes and what misses is listed below and in `signoff/pending`.

## Targets and results

Layout and sign-off figures come from the database that the flow of commit
`0fd4762` built with `make gds` and `make handoff`, judged by `signoff run`
with one `--only` group at a time (run records in `runs/`). The stitching and
global route fixes of `296e40a` came after it and have not been run. Bench, coverage and mutant figures come from
`make signoff-function` at `6079136`; the RTL has not changed since.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow 1.08 V, 125 C, 5% OCV | 8.68 ns, WNS >= 0 | -5.90 ns in func and mbist, 225 of 21,975 endpoints (long routed nets that no repair after routing has buffered) | sign-off `slack` |
| Hold, every mode, every corner | >= 0 | -0.36 ns (typical), -0.33 ns (fast), 19 to 41 endpoints a mode and corner | sign-off `slack` |
| Drain of a 16QAM slot after its strobe | 23,040 cycles (200 us) | 16,393 cycles | bench `workload` |
| March C- on all 12 macros | 12,000 cycles | 5,181 cycles (Update-DR to done seen) | bench `mbist` |
| Cells | about 32,000 (sign-off ceiling 64,000 logic cells x 1.5) | 53,320 logic cells (110,610 with synthesis buffers); 78,599 standard cells routed | `runs/lane_count.rst`, `make check-layout` |
| Utilization | 53% | 53.0% placed, 56.35% routed (clock trees, hold and scan-enable buffers) | `make check-layout` |
| Core aspect ratio, die | at most 1.2 | 1.19; core 2,506.56 x 2,105.46 um, die 3,386.88 x 2,989.98 um (10.13 mm2) | `make check-floorplan`, specification |
| Keep-out, a fifth of the core width, northeast | no cell, only top-metal straps | 501 um square, nothing inside; fill on Activ to Metal2 in a band along its west side (density windows) | `make check-layout`, `make gds` |
| Pads | 78, sides as specified | 54 signal and 24 supply pads on their sides | `make check-floorplan` |
| Signal layers | Metal1 to TopMetal1 | Metal2 to Metal5 routed, no signal above TopMetal1 | `runs/route_first.rst` |
| Bench runs on the RTL | all pass | 11 of 11 | sign-off `bench` |
| Bench runs on the synthesized and the final netlist, random and all-ones starts | all pass | 22 of 22 | sign-off `gatesim` |
| Final netlist against the synthesized one, and against the RTL | equal | equal to the synthesized netlist (proved, test_mode = 0); against the RTL 1,725 of 9,873 registers differ or go unmatched | sign-off `equiv`, `rtl` |
| Structure and clock-domain crossings | clean | pass, every crossing listed | sign-off `structure`, `crossings` |
| Line and branch coverage | 90% | 98.3% lines, 95.8% branches | sign-off `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | sign-off `mutants` |
| Static IR drop, slot-end peak and memory BIST | 1.6% at simulated power | 0.80% at 87.8 mW for the slot-end peak, 1.20% at 101.3 mW for memory BIST, the heavier case (worst rail, pads as the feeds) | sign-off `power`, `ir`, `make signoff-ir-mbist` |
| Scan chains | 16 within 2% | 16 chains of 607 to 608 flops (0.16%), one lockup latch; all 16 flushed on the final netlist | `make scan-shift`, `make check-layout` |
| Scan wire share | under 5% | 4.48% (208,962 of 4,664,213 um; the scan enable's tree not counted) | `make check-layout` |
| Hold buffers | under 8% of cell area | 2,405 buffers, 3.02% | `make check-layout` |
| Port register skew | 3% of the period or 500 ps (with macros) | sign-off: 0.98 ns at slow on the soft-bit registers against the core mean; own figure, spread within a port: 0.021 ns sample port, 0.198 ns soft-bit port, 0.733 ns JTAG | sign-off `clocks`, `make check-layout` |
| Routing, antennas, placement, macros, grid | clean | router markers 0, no opens; 3 supply shorts at the northwest pad-ring corner; antennas, placement, macros and grid pass | sign-off `routing`, `antenna`, `placement`, `macros`, `grid` |
| DRC, LVS | clean | started on the final GDS, not ended when the figures were taken | sign-off `drc`, `lvs` |

## Status

Closed: specification and interface, bit-exact reference model, full RTL at
`LANES` = 2, the top-level bench with its eleven runs, synthesis, floorplan
with pad ring, macro stacks and keep-out, power grid, scan flip-flop
replacement, placement, scan chain stitching with test_mode gates at the chain
heads, clock trees with the SRAM clocks taken early and the test clock mux
balanced, hold repair in the functional, shift and capture modes, global and
detailed routing with antenna repair, fill cells, the GDS with seal ring and
metal fill, hand-off views (`make handoff`), and the first sign-off pass.

Open:
- Setup at the slow corner misses by 5.90 ns in func and mbist on 225
  endpoints. The worst paths are long routed nets driven by small cells (an
  `inv_1` into 491 fF between a bank collar and the north read bus), and the
  BIST data bit, which one register sends to all 704 macro inputs through a
  chain of `buf_1` cells. Repair at global route took longer than 20 minutes
  and was dropped from the stage, so nothing has repaired the routed wires.
  The next pass needs repair on the routed database (an ECO stage) and a BIST
  data register in each collar.
- Hold misses by up to 0.36 ns on 19 to 41 endpoints in every mode (worst from the
  input writer to the south sample bus), because setup repair and routing
  came after the hold repair.
- Electrical: slew up to 14.9 ns at `A_BIST_EN` (the BIST mode register's 16
  loads were never buffered, because every mode holds it constant), SRAM
  inputs up to 11 ns after the SRAM-edge diodes were added, and the output
  pads' outside pins under the 10 pF board load. The flow and the sign-off
  configuration are fixed at `296e40a` for the next run, which has not been
  made.
- The core registers' clock latencies spread from 2.8 to 5.0 ns, because
  the tree builder balances the 130 gated sub-trees only coarsely
  (`runs/clock_tree_first.rst`). The soft-bit registers sit 0.98 ns ahead of
  the core mean at the slow corner (sign-off `clocks`, limit 0.5 ns), and 90
  register clock pins have up to 561 ps of slew at the typical corner (limit
  150 ps). The soft-bit registers do not yet share one branch as the plan
  (DR9) asks.
- Signals are routed on Metal2 to Metal5 only. On TopMetal1 the router left
  140 markers over the banks after 15 passes (`runs/route_first.rst`).
- Fill covers a band along the west side of the keep-out on Activ to Metal2,
  because the 800 um density windows need it. The keep-out is otherwise empty.
- Routing: three supply shorts at the northwest pad-ring corner, where the
  corner cell's rings meet the core ring (TopVia2, TopMetal1, TopMetal2).
- The RTL comparison (`rtl`) matches 1,725 of 9,873 registers wrongly or not
  at all, while the final netlist is proved equal to the synthesized one and
  every bench run passes on both netlists. Synthesis merges and renames
  registers; keeping their names (or listing them under `[[retimed]]`) is
  the next step.
- Not finished in this pass: `drc` and `lvs` were started on the final GDS
  but had not ended when these figures were taken. `make signoff` has not been run from a clean checkout.
  The congestion map is not drawn, because the router's heat map exists only
  in the session that routed.
- RTL freeze is not declared. The runs call for three RTL changes first: a
  BIST data register in each collar, the redundant `test_mode` mux in front of
  the soft-bit port (the stitched scan-out mux already selects the chain), and
  a `test_mode` bypass of `jtag_trst_n` into the start synchronizer, which
  otherwise resets three chain flops (the test description tells the tester
  to hold `jtag_trst_n` high). The die area that the 53% outline gives is
  derived in the specification (Pads and floorplan).
- Size: 53,320 logic cells against about 32,000 planned. Each lane is about
  18,000 cells and the scheduler's descriptor queues about 2,000 flip-flops.
  This stands as `cell_count` in `signoff/pending`.
- Four mutants survive with no test, because no behaviour that the
  specification states can show them: a redundant term in the first-strobe
  logic (`slot_control`), a collar read flag without reset whose read data no
  reader takes, a fetch flag that is rewritten before it is read, and the
  output queue's reservation limit, which only reorders words of two lanes.
- The detector's hard-limited metric saturates at 64 and takes the earlier
  of two equal offsets, so a burst can be synchronized one sample early (5 of
  43 bursts in the bench cases). The lanes still converge, but the amplitude
  estimate halves and one 8PSK burst of the `mixed` case has 5 bit errors in
  the model.
- With `SYNC_MIN` at its reset value of 52, about 0.1% of noise-only units are
  still taken as bursts (front end self test).
- Scan shift is simulated without delays, so scan timing rests on the shift
  and capture sign-off modes. The SRAMs are accessed at random while patterns
  shift, and `A_BIST_EN` then changes without the idle cycles that the SRAM
  datasheet asks for. Their contents are lost in scan test anyway.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, bank ring and ownership, signal processing, throughput, clocks, resets, modes, pads, floorplan, budgets, test |
| `doc/interface.rst` | pins, word formats, registers, status words, TAP, and the outcome wherever requests meet |
| `doc/integration.rst` | supplies, clocks, power-up and what a board and receiver must do |
| `doc/test.rst` | TAP instructions, MBIST procedure and scan test for the test engineer |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, run by CI, is:

    make ci

It runs `signoff run signoff/lipari_demod.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the four-state reset
simulation, the flow through global placement and chain stitching, the
floorplan and chain check, the sign-off `size` check on the synthesized netlist
and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make vectors` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | runs the top-level bench locally (`tb/run.sh`) |
| `make units` | runs the unit benches under `tests/` |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `droute`, `finish` | the physical flow, one database per stage in `build/flow/` |
| `make gds` | streams `build/flow/final/final.gds` with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of every mode in `build/flow/handoff/` |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make check-layout` | hold buffers, scan wire share, port register skew and the floorplan items on the final database |
| `make scan-shift` | flushes patterns through all 16 chains of the final netlist (Icarus) |
| `make signoff-early` | the sign-off command's early checks on the placed database |
| `make signoff` | rebuilds everything to GDS, runs the full sign-off, the MBIST power case and the project's own scripts |

`build/` holds every generated file and is not committed.
