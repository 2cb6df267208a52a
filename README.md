# Lipari-DEMOD

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations, built as
a packaged part in IHP SG13G2. It takes the samples of four antenna sectors
(16 channel units of 19.2 ksymbol/s) on a source-synchronous port, stores each
slot in ten burst banks, finds and estimates every burst, equalizes it in two
lanes and returns 4-bit max-log LLRs on a forwarded-clock soft-bit port. The
core runs at 115.2 MHz, with 78 pads, full scan and memory BIST through an
IEEE 1149.1 TAP.

![Routed layout](runs/lipari_final.png)

The design is **not signed off**. `make signoff` has run from a clean
checkout of the flow: the frozen RTL is synthesized, placed, stitched,
clocked, routed, repaired after routing and streamed to a GDS with seal ring
and fill, and the sign-off command has judged it in every mode and corner.
The layout is clean in DRC and LVS. Setup at the slow corner, the slew of
nine TCK clock pins and some SRAM input pins still miss, as listed below and
in `signoff/pending`.

## Targets and results

Layout and sign-off figures come from `make signoff` in a clean checkout of
commit `038768d` (RTL frozen at `44f9bb8`), which rebuilt the layout from
synthesis and ran every check. The sign-off command then ran once more in
full with `--record` on that layout at commit `d31d901`, after the crossing
list fix of `64160d7` and the bench's March C- length check of `b4ddfa4`. It
gave SIGNOFF OPEN with 26 checks passed and `slack`, `clocks` and
`electrical` open, each with its row in `signoff/pending`; its figures are in
`runs/signoff.csv` (run records `runs/eco_first.rst` and
`runs/signoff_second.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow 1.08 V, 125 C, 5% OCV | 8.68 ns, WNS >= 0 | -0.446 ns in func and mbist, 27 of 22,261 endpoints (lane phase loop against a 0.42 ns earlier capture clock, bank write clock-gate enables); typical +0.67 ns, fast +0.92 ns | sign-off `slack` |
| Hold, every mode, every corner | >= 0 | met in all 12 mode and corner pairs | sign-off `slack` |
| Drain of a 16QAM slot after its strobe | 23,040 cycles (200 us) | 16,393 cycles | bench `workload` |
| March C- on all 12 macros | 12,000 cycles | 5,181 cycles polled (5,128 from BIST enable to done) | bench `mbist` |
| Cells | about 32,000 (sign-off ceiling 64,000 logic cells x 1.5) | 53,136 logic cells (110,222 with synthesis buffers); 79,322 standard cells routed | sign-off `size`, `make check-layout` |
| Utilization | 53% | 53.0% placed (CI floorplan check), 56.35% routed with clock trees, hold, scan-enable and ECO buffers | `make check-floorplan`, `make check-layout` |
| Core aspect ratio, die | at most 1.2 | 1.19; core 2,508.48 x 2,109.24 um, die 3,388.80 x 2,993.76 um (10.145 mm2) | `make check-floorplan`, specification |
| Keep-out, a fifth of the core width, northeast | no cell, only top-metal straps | 501.6 um square, nothing inside; fill on Activ, poly and Metal2 in bands along its west and south sides (density windows) | `make check-layout`, `make gds` |
| Pads | 78, sides as specified | 54 signal and 24 supply pads on their sides | `make check-layout` |
| Signal layers | Metal1 to TopMetal1 | Metal2 to Metal5 routed, no signal above TopMetal1 | `runs/route_first.rst` |
| Bench runs on the RTL | all pass | 16 of 16 | sign-off `bench` |
| Bench runs on the synthesized and the final netlist | all pass | 22 of 22 | sign-off `gatesim` |
| Final netlist against the synthesized one, and against the RTL | equal | proved equal to the synthesized netlist; against the RTL every register, output, clock, reset and macro input equal, 134 of 33,711 compare points on 20,000 random cycles rather than proved (test_mode = 0) | sign-off `equiv`, `rtl` |
| Structure and clock-domain crossings | clean | pass, every crossing listed | sign-off `structure`, `crossings` |
| Line and branch coverage | 90% | 98.35% lines, 95.79% branches | sign-off `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | sign-off `mutants` |
| Static IR drop, slot-end peak and memory BIST | 1.6% at simulated power | slot-end peak 0.70% at 90.7 mW, memory BIST 0.93% at 103.6 mW, the heavier case (both worst on VSS) | sign-off `power`, `ir`, `make signoff-ir-mbist` |
| Scan chains | 16 within 2% | 16 chains of 617 to 618 flops (0.16%), one lockup latch | `make scan-shift`, `make check-layout` |
| Scan wire share | under 5% | 4.48% (209,208 of 4,664,854 um) | `make check-layout` |
| Hold buffers | under 8% of cell area | 1,732 buffers, 2.15% | `make check-layout` |
| Port register skew | 3% of the period or 500 ps (with macros) | sign-off port skew passes at every corner; own figure, spread within a port at slow: 0.008 ns sample port, 0.024 ns soft-bit port, 0.991 ns JTAG | sign-off `clocks`, `make check-layout` |
| Clock pin slew | 150 ps at typical | 169 ps on 9 TAP register pins of the TCK tree; core and sample trees within the limit | sign-off `clocks` |
| Routing, antennas, placement, macros, grid | clean | pass (no short, no open, no router marker) | sign-off `routing`, `antenna`, `placement`, `macros`, `grid` |
| DRC (the kit's main rules and density), LVS | clean | DRC passes with 0 markers (the kit's bond pad markers inside its pad cells not counted, extra rules not run); LVS passes (25 of 25 items) | sign-off `drc`, `lvs` |

## Status

Closed: specification and interface, bit-exact reference model, full RTL at
`LANES` = 2 with RTL freeze declared, the top-level bench with its runs,
synthesis that keeps every RTL register under its name, floorplan with pad
ring, macro stacks and keep-out, power grid with split pad straps, scan
flip-flop replacement, placement, scan chain stitching, clock trees with the
SRAM clocks taken early, the test clock mux balanced and the soft-bit
sub-tree (DR9), hold repair in the functional, shift and capture modes,
global and detailed routing with antenna repair, the post-route ECO stage,
fill cells, the GDS with seal ring and metal fill, the congestion map, the
hand-off views (`make handoff`) and `make signoff` from a clean checkout.

Open:
- Setup at the slow corner misses by 0.446 ns on 27 endpoints in func and
  mbist. The worst path is lane 1's phase loop (`factor_q` to
  `phase_error`), about 8.4 ns of logic whose capture clock arrives 0.42 ns
  before the launch clock, because the tree balances the 130 gated branches
  only coarsely (latencies spread from 3.2 to 5.0 ns at slow). The enables
  of the bank write clock gates are next; they are timed against the gate's
  own early clock. The ECO stage brought setup from -4.02 ns (144 endpoints)
  to this in two passes (`runs/eco_first.rst`).
- Electrical: 70 SRAM input pins at the slow corner have up to 1.52 ns of
  slew against 0.60 ns (`A_BM` write-mask bits, which one position register
  drives into several macros, and `A_ADDR`), and 9 SRAM `A_DOUT` pins see up
  to 79 fF against 64 fF on the wire to their read register.
- Clocks: nine TAP register clock pins on the TCK tree have 169 ps of slew
  at the typical corner (limit 150 ps). The clock tree stage's splitting of
  slow clock nets did not reach them, and the cause is not traced yet.
- Utilization reads 56.35% after clock trees, hold and ECO buffers, against
  the 53% that the floorplan is sized for and holds at placement (key
  `utilization` in `signoff/pending`).
- Signals are routed on Metal2 to Metal5 only. On TopMetal1 the router left
  140 markers over the banks after 15 passes (`runs/route_first.rst`).
- Fill covers bands along the west and south sides of the keep-out on Activ,
  poly and Metal2, because the 800 um density windows need them. The
  keep-out is otherwise empty.
- The kit's extra DRC rules are left out of the sign-off configuration, as a
  release of this size leaves them out, because one of their decks ran four
  hours on this die. They were run in full once, on the first pass's GDS, and
  found only the slit rule on the 60 um pad straps, which are now split into
  fingers under 30 um. They have not been run on this GDS.
- The IR analysis feeds VSS only through the four VSS pads whose straps end
  on TopMetal2 (west and east); the north and south VSS straps end on
  TopMetal1 and are not counted as feeds, so the VSS figure is pessimistic.
- The memory BIST run of the top-level bench injects no fault, so it cannot
  see a fail bit that arrives after `done`; only the test unit's bench
  (`tests/test_ctrl`, with a collar model) checks that ordering.
- Size: 53,136 logic cells against about 32,000 planned. Each lane is about
  18,000 cells and the scheduler's descriptor queues about 2,000 flip-flops.
  This stands as `cell_count` in `signoff/pending`.
- Three mutants of the current draw survive with no test, because no
  behaviour that the specification states can show them: a redundant term in
  the first-strobe logic (`slot_control`), a fetch flag that is rewritten
  before it is read, and the output queue's reservation limit, which only
  reorders words of two lanes. The earlier draw's fourth survivor, a collar
  read flag without reset whose read data no reader takes, is not in this
  draw and still has no test.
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
  datasheet asks for. Their contents are lost in scan test anyway. The
  tester must hold `jtag_trst_n` high in test mode, because it also clears
  the MBIST start synchronizer, three of whose flops sit in chain 3.
- The soft-bit outputs are gated low in test mode in the RTL as well as
  selected by the stitched scan-out mux, which makes the RTL gate redundant
  in the layout. It is left in, since it changes nothing in either mode.

RTL freeze is declared at `44f9bb8` (specification, RTL freeze). The die area
that the 53% outline gives, 10.145 mm2, is derived in the specification (Pads
and floorplan).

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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `droute`, `eco`, `finish` | the physical flow, one database per stage in `build/flow/` |
| `make eco` | repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`build/flow/9_eco.odb`) |
| `make congestion-map` | the global route's congestion map, `build/flow/8_groute_congestion.png` |
| `make gds` | streams `build/flow/final/final.gds` with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of every mode in `build/flow/handoff/` |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make check-layout` | hold buffers, scan wire share, port register skew and the floorplan items on the final database |
| `make scan-shift` | flushes patterns through all 16 chains of the final netlist (Icarus) |
| `make signoff-early` | the sign-off command's early checks on the placed database |
| `make signoff` | rebuilds everything to GDS, runs the full sign-off, the MBIST power case and the project's own scripts |

`build/` holds every generated file and is not committed.
