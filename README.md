# Lipari-DEMOD

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations, built as
a packaged part in IHP SG13G2. It takes the samples of four antenna sectors
(16 channel units of 19.2 ksymbol/s) on a source-synchronous port, stores each
slot in ten burst banks, finds and estimates every burst, equalizes it in two
lanes and returns 4-bit max-log LLRs on a forwarded-clock soft-bit port. The
core runs at 115.2 MHz, with 78 pads, full scan and memory BIST through an
IEEE 1149.1 TAP.

![Current layout](runs/lipari_layout.png)

The picture is the GDS of the current layout (the skew-stage run of
`1e22316`, below), with seal ring and fill, rendered by `make layout-render`
(`scripts/layout_render.py`).

The chip is **not signed off**. `make signoff` from a clean checkout, with an
empty build folder, gives SIGNOFF PASS on the current layout
(`runs/clean_rebuild.rst`, at `de19322`, whose flow inputs are those of
`1e22316`): the sign-off command passes every check it runs, including setup
at the slow corner (+0.013 ns) and `electrical`, and every figure equals the
earlier run's. The project's own routed skew check fails: the core registers
spread over 0.711 ns at slow against the specification's 0.40 ns. Five
different attempts have missed that target (`runs/routed_clock_balance.rst`,
`runs/clock_route_layers.rst`, `runs/clock_net_bound.rst`), so it stays in
`signoff/pending` with its best figure and its cause. Release 1.0 (tag
`v1.0`) is an older layout, SIGNOFF OPEN, with setup, 19 slew pins, one
capacitance item and four fanout items open.

## Current layout: trim with pin-wise reroutes and one named skew

The physical flow after the post-route touch-up now runs:

- the trim in two passes (`flow/trim.tcl`, `make trim` and `make trim2`,
  `runs/post_route_trim.rst`). On each path under +0.08 ns at slow, in func
  and then mbist, it sizes gates up, judging each trial on the extracted
  wires. It buffers the SRAM inputs over 85% of their slew limit at the pin,
  and the standard-cell nets over 90% of theirs beside the driver, nets held
  constant in func included. Since `c9ce70d` it reroutes only the nets whose
  pins changed: a macro that gets a pin buffer gives up that pin's net, not
  all of its nets (143 nets routed in the first pass, 2,329 before), and it
  takes no buffer out, since a merged net can only be judged on a placement
  estimate. The routed figures now equal those judged before routing.
- the skew stage (`flow/useful_skew.tcl`, `make skew`): clock skew set by
  name, each entry with its reason in the script. Its one entry slows the
  leaf buffer of six registers of lane 0's FIR (`sg13g2_buf_16` to
  `sg13g2_buf_2`, 0.029 ns later at slow), for the one endpoint that the trim
  left at -0.014 ns with its gates at their largest useful drive. Only the
  leaf's two nets are rerouted.

`make signoff` ran at `c9ce70d` (trim only), in the build folder of the
`a0be792` run, which kept the stages up to the touch-up, and at `1e22316`
(with the skew stage), in a copy of that folder, which kept the stages up to
the trim's second pass; those stages' inputs are unchanged:

| Run | Setup at slow | Hold | Verdict |
|---|---|---|---|
| trim at `a0be792` (before) | -0.033 ns, 4 endpoints | +0.019 ns | FAIL on a pending row, slack open |
| trim at `c9ce70d` | -0.014 ns, 1 endpoint (lane 0 FIR) | +0.032 ns | SIGNOFF OPEN, 29 passed, slack open |
| skew stage at `1e22316` | +0.013 ns in func and mbist | +0.032 ns | SIGNOFF PASS, 29 passed |

Sign-off of the current layout, from `make signoff` in a clean clone with an
empty build folder (`runs/clean_rebuild.rst`, at `de19322`):

    SIGNOFF PASS lipari_demod: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

Every figure equals that of the earlier run at `1e22316`, which was made in a
checkout outside the project's folder where `lock` read not applicable (29
passed); in the clean clone the locked limits are compared too. The own
pending row `clock_skew` does not enter the verdict; it is why the chip is
not signed off.

The rest of the batch on the current layout:

- DRC: 0 markers. LVS: 25 of 25 items.
- IR drop: 0.49% at 102.1 mW, and 0.54% at 112.2 mW in memory BIST.
- Scan shift: passes (311 s at `1e22316`, 176 s in the clean rebuild).
- Hand-off: 14 views.
- `xcheck` passes 4 of 4, and `check-layout` passes.
- The routed skew check fails: 0.711 ns.

A balance of the routed tree by master swaps, judged on the extraction
(`flow/clock_swap.tcl`, not in the flow), reached 0.451 ns on the extraction
and 0.613 ns once routed, with hold at fast broken on 21 endpoints: the
rerouted long clock nets took routes with up to 0.14 ns of other wire delay
(`runs/routed_clock_balance.rst`). It was not adopted.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout was built by `make
signoff` in a clean checkout of `81c30e3`, from synthesis to the GDS with
seal ring and fill (5 h 25 min on this machine), followed by the hand-off
views, the full sign-off, the memory BIST IR case and the project's own
scripts. That first sign-off failed on three items of the configuration, not
of the layout: a crossing entry that named a register synthesis had kept
under the other of its two names, the pending row of `clocks`, which now
passes, and the figures recorded from the second pass. `db2d743` corrects
them, and `signoff run --record` at `db2d743` on the same layout gave the
verdict below and wrote `runs/signoff.csv`. The flow, RTL, constraints and
scripts of `v1.0` are those of `81c30e3`, so `make signoff` in a clean
checkout of `v1.0` rebuilds this layout; the commits after `81c30e3` change
the sign-off configuration, the pending rows and the documents.

    SIGNOFF OPEN lipari_demod (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

At the tag itself the full sign-off, run beside a CI run, failed `rtl`
once: it paired the registers differently and took twice as long. The same
check alone at the tag, on an idle machine, passed 7 of 7 items, as it did in
both runs before, so `make signoff` should have the machine to itself
(`runs/release_1_0.rst`).

The run record is `runs/release_1_0.rst`. The hand-off views are in
`build/flow/handoff/` with their manifest (14 views), and are not committed.

## Targets and results

The figures in this table come from the current layout: the skew-stage run
and its `make signoff` at `1e22316` (`runs/post_route_trim.rst`), which the
clean rebuild at `de19322` gave again, figure for figure
(`runs/clean_rebuild.rst`).
`runs/signoff.csv` holds the figures recorded at release 1.0, which this run's
`record` check found within 2%. Rows that name another run say so.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow 1.08 V, 125 C, 5% OCV | 8.68 ns, WNS >= 0 | met: +0.013 ns in func and mbist (lane 0's phase loop, `phasor_q[2]`), with one FIR leaf of lane 0 clocked 0.029 ns later by name (`flow/useful_skew.tcl`). Typical +0.720 ns, fast +0.936 ns. The trim alone at `c9ce70d` had -0.014 ns on 1 endpoint, at `a0be792` -0.033 ns on 4 | sign-off `slack` |
| Hold, every mode, every corner | >= 0 | met in all 12 mode and corner pairs, +0.032 ns at least (fast) | sign-off `slack` |
| Scan shift and capture at 25 MHz | met | setup +2.140 ns at slow; hold +0.046 ns (shift) and +0.032 ns (capture) at fast | sign-off `slack` |
| Drain of a 16QAM slot after its strobe | 23,040 cycles (200 us) | 16,393 cycles | bench `workload` |
| March C- on all 12 macros | 12,000 cycles | 5,181 cycles polled (5,128 from BIST enable to done) | bench `mbist` |
| Cells | about 53,000 logic cells (specification, corrected from the first plan's 32,000; sign-off ceiling 64,000) | 54,488 logic cells, 113,412 with synthesis buffers; 81,836 standard cells placed and routed | sign-off `size`, `placement` |
| Utilization, at global placement before the clock tree | 53% +-1 | 53.82% placed; 57.60% routed (sign-off figure), with the tree, repair and hold buffers, reported and not judged | `make check-layout`, sign-off `placement` |
| Core register skew at slow (specification, Clock trees) | 0.40 ns | 0.329 ns at the tree stage with placement estimates. **Missed** after routing: 0.711 ns routed and extracted, after five attempts (`runs/routed_clock_balance.rst`, `runs/clock_route_layers.rst`, `runs/clock_net_bound.rst`); kept in `signoff/pending` | `make clock-tree-report`, `make clock-tree-report-routed` |
| Core aspect ratio, die | at most 1.2, die goal at most 10,145,254 um2 | 1.19; core 2,508.48 x 2,109.24 um, die 3,388.80 x 2,993.76 um (10,145,254 um2), fixed by the outline of the frozen RTL | sign-off `goals`, `make check-layout` |
| Keep-out, a fifth of the core width, northeast | no cell, only top-metal straps | 501.6 um square, nothing inside; fill on Activ, poly and Metal2 in bands along its west and south sides (density windows) | `make check-layout`, `make gds` |
| Pads | 78, sides as specified | 54 signal and 24 supply pads on their sides | `make check-layout` |
| Signal layers | Metal1 to TopMetal1 | Metal2 to Metal5 routed (4.944 m), no signal above | sign-off `routing`, `runs/route_first.rst` |
| Bench runs on the RTL | all pass | 17 of 17 items, 12 runs including the memory BIST fault run | sign-off `bench` |
| Bench runs on the synthesized and the final netlist | all pass | 24 of 24 | sign-off `gatesim` |
| Final netlist against the synthesized one, and against the RTL | equal | pass, 6 of 6 and 7 of 7 items | sign-off `equiv`, `rtl` |
| Structure and clock-domain crossings | clean | pass, every crossing listed (after the FIFO entry of `db2d743`) | sign-off `structure`, `crossings` |
| Line and branch coverage | 90% | 98.54% lines, 96.04% branches | sign-off `coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 (one equivalent) and 18 of 20 | sign-off `mutants` |
| Static IR drop, slot-end peak and memory BIST | 1.6% at simulated power | slot-end peak 0.49% at 102.1 mW, memory BIST 0.54% at 112.2 mW, the heavier case | sign-off `power`, `ir`, `make signoff-ir-mbist` |
| Scan chains | 16 within 2% | 16 chains of 633 to 634 flops (0.16%), one lockup latch; all flushed on the final netlist with the hand-off chain description | `make scan-shift`, `make check-layout` |
| Scan wire share | under 5% | 4.17% (206,165 of 4,944,002 um) | `make check-layout` |
| Hold buffers | under 8% of cell area | 1,231 buffers, 1.47% | `make check-layout` |
| Port register skew | 3% of the period or 500 ps (with macros) | sign-off port skew passes at every corner; own figure, spread within a port at slow: 0.008 ns sample port, 0.009 ns soft-bit port, 0.931 ns JTAG | sign-off `clocks`, `make check-layout` |
| Clock pin slew | 150 ps at typical | 67 ps at most | sign-off `clocks` |
| Slew, capacitance and fanout | Liberty and SDC limits | met in every mode and corner (37 of 37 items); the touch-up layout had 3 slew pins over their limits and release 1.0 had 19 slew pins, one capacitance item and four fanout items | sign-off `electrical` |
| Routing, antennas, placement, macros, grid | clean | pass (no short, no open, no router marker) | sign-off `routing`, `antenna`, `placement`, `macros`, `grid` |
| DRC (the kit's main rules and density), LVS | clean | DRC 0 markers on 591 rules with density (the kit's extra rules not run); LVS passes, 25 of 25 items | sign-off `drc`, `lvs` |

## Status

Closed: specification and interface, bit-exact reference model, full RTL at
`LANES` = 2 with RTL freeze declared, the top-level bench with its runs, the
memory BIST fault run, synthesis that keeps every RTL register under its
name, floorplan with pad ring, macro stacks and keep-out, power grid with
every supply pad feeding the core grid, scan flip-flop replacement,
placement, scan chain stitching, clock trees balanced through the clock
gates, repair after the tree and at global route, global and detailed
routing with antenna repair, the post-route ECO stage, the post-route
touch-up (clock roots within the fanout limit), the post-route trim (slew,
capacitance and fanout met in every mode and corner), setup at the slow
corner with one named clock skew (sign-off `slack` passes), fill cells, the GDS
with seal ring and metal fill, the hand-off views with the scan chain
description and a manifest, the scan shift simulation of the final netlist
with the chain description, the congestion map, the layout render, and
release 1.0 with its sign-off, and `make signoff` from a clean checkout
with SIGNOFF PASS (`runs/clean_rebuild.rst`). The clock pin slew and the IR drop of both
cases, open in the second pass, pass on release 1.0.

Open:
- A stricter antenna check, the kit's deck without credit for a driver that
  only a higher metal joins, finds 4 gates over the ratio of 200 on the
  current GDS: 210.0 and 214.0 and 233.5 inside the SRAMs of banks 3 and 4
  (a data input and the address stage), and 200.4 on a standard cell beside
  bank 4 (`runs/strict_antenna.rst`). The sign-off `antenna` check, the kit's
  deck and the router's check pass them. Diodes joined on a low metal at
  those pins are the fix; they are not made.
- The core register skew after routing is 0.711 ns at slow, against the
  0.40 ns target (specification, Clock trees); 0.329 ns at the tree stage
  with placement estimates. `make clock-tree-report-routed` fails on it, and
  it stays in `signoff/pending` after five attempts:
  - the tree stage's balance through the clock gates
    (`runs/clock_tree_balance.rst`), whose placement estimates err by an
    amount that spreads 0.34 to 0.38 ns from register to register, whatever
    the clock wire values (`runs/post_route_trim.rst`);
  - a balance step on the routed tree that added and removed tree cells,
    judged by estimates (`flow/rebalance.tcl`, not in the flow), which made
    setup and hold worse (`runs/post_route_touchup.rst`);
  - master swaps on the routed tree judged on the extraction
    (`flow/clock_swap.tcl`, not in the flow): 0.451 ns judged, 0.613 ns
    routed with hold at fast at -0.116 ns, because the rerouted long clock
    nets took other routes (`runs/routed_clock_balance.rst`);
  - clock nets confined to Metal4 and Metal5, with the tree built on their
    wire values: better on the estimates and at global route (0.600 ns
    against 0.783 ns), worse once routed (0.994 ns against 0.731 ns before
    the ECO), because the long tree nets and the pad's clock net took longer
    routes on the two layers that also carry the grid
    (`runs/clock_route_layers.rst`);
  - a bound of 250 um on the tree's net length, by repeaters that the tree
    stage inserts before its balance (`flow/clock_bound.tcl`, not in the
    flow): clock nets over 1 mm fell from 12 to 1 and the skew on the global
    route's guides from 0.760 to 0.564 ns, but routed it was 0.785 ns against
    the flow's 0.731 ns at the same stage, because a hop across a macro row
    stays wherever a repeater cuts it and the bound added 0.57 ns of latency
    (`runs/clock_net_bound.rst`).

  Setup and hold are computed with the routed clock and pass at every
  corner, so the skew costs no timing that sign-off sees. A tree whose
  clusters take the macro rows as boundaries, or a balance loop with routing
  and extraction inside it, is what remains.
- The ECO stage's own changed-net procedure still takes every net of a
  changed cell, so the touch-up's layout carries the whole-macro reroutes of
  its edits; the trim's pin-wise procedure replaces it there with the next
  change that reruns the ECO. The trim's SRAM input and detour loops and the
  wire removal of the trim, the skew stage and the swap trial repeat those
  of the touch-up and the ECO under other names, and the trim's changed-net
  procedure ends as the ECO's does, for the same reason: they become one set
  of shared procedures in the ECO's script with that change
  (`runs/post_route_trim.rst`).
- The tree stage's first call of its early-register lift (`flow/cts.tcl`)
  comes ahead of the definition of the delay-cell procedure that it may
  call. On the current layout that call adds no delay cell, so the stage
  runs; a tree whose early registers need delay there would stop with an
  unknown command. Moving the definition up changes the tree stage's key and
  reruns every later stage, so it waits for the next change that reruns the
  tree.
- The design's worst setup at slow is +0.013 ns (lane 0's phase loop). The
  margin above the specified 0.26 ns setup uncertainty and 5% OCV is thin.
- Signals are routed on Metal2 to Metal5 only. On TopMetal1 the router left
  140 markers over the banks after 15 passes (`runs/route_first.rst`), and
  TopMetal1 open to signals made the north read bus worse at global route
  (review finding R3).
- Fill covers bands along the west and south sides of the keep-out on Activ,
  poly and Metal2, because the 800 um density windows need them. The
  keep-out is otherwise empty.
- The kit's extra DRC rules are left out of the sign-off configuration, as a
  release of this size leaves them out, because one of their decks ran four
  hours on this die. They were run in full once, on the first pass's GDS, and
  found only the slit rule on the 60 um pad straps, which are now split into
  fingers under 30 um. They have not been run on the release GDS.
- A trial that retimed the lane loop's multiplier (Booth digits in the factor
  registers, an explicit carry-save tree) took the loop's endpoints off the
  worst list at global route but left the chip's worst slack at -0.91 ns on
  lane 1's FIR (`runs/lane_loop_retiming.rst`). Its equivalence proof to the
  current loop is undecided, and it is not in the release.
- The memory BIST fault run checks `done` against the fail bits only as often
  as the TAP polls (every 46 to 115 core cycles), so a `done` a few cycles
  early is not caught there; the test unit's bench checks that ordering.
- Three mutants survive with no test, because no behaviour that the
  specification states can show them: a redundant term in the first-strobe
  logic (`slot_control.sv:49`), a fetch flag that is rewritten before it is
  read (`lane_fetch.sv:162`), and the output queue's reservation limit, which
  only reorders words of two lanes (`output_unit.sv:86`). A fourth survivor of
  an earlier draw, a collar read flag without reset whose read data no reader
  takes, still has no test.
- The detector's hard-limited metric saturates at 64 and takes the earlier
  of two equal offsets, so a burst can be synchronized one sample early (5 of
  43 bursts in the bench cases). The lanes still converge, but the amplitude
  estimate halves and one 8PSK burst of the `mixed` case has 5 bit errors in
  the model.
- With `SYNC_MIN` at its reset value of 52, about 0.1% of noise-only units are
  still taken as bursts (front end self test).
- Scan shift is simulated without delays, so scan timing rests on the shift
  and capture sign-off modes. In capture cycles the macros act as in function.
  The tester must hold `jtag_trst_n` high in test mode, because it also
  clears the MBIST start synchronizer, three of whose flops sit in a chain.
  After a scan test, `A_BIST_EN` takes the `bist_mode` value that the test
  left until `rst_n` is pulsed, as the test procedure does.
- The soft-bit outputs are gated low in test mode in the RTL as well as
  selected by the stitched scan-out mux, which makes the RTL gate redundant
  in the layout. It is left in, since it changes nothing in either mode.

RTL freeze is declared at `44f9bb8` (specification, RTL freeze); the changes
since, with their reasons, are listed there. The die area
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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `droute`, `eco`, `touchup`, `trim`, `trim2`, `skew`, `finish` | the physical flow, one database per stage in `build/flow/` |
| `make eco` | repairs slew, setup and hold on the extracted routed database and routes the changed nets again (`build/flow/9_eco.odb`); in this and the later post-route stages, the steps that only read the database (the extraction at each corner, the reports) run side by side, each into its own log |
| `make touchup` | the post-route touch-up after the ECO's antenna rounds (`build/flow/9_touchup.odb`) |
| `make trim`, `make trim2` | the two passes of the post-route trim: sizing on the extracted wires, the last SRAM input and slew buffers, routing and antennas (`build/flow/9_trim.odb`, `9_trim2.odb`) |
| `make skew` | clock skew set by name on the trim's routed database, each entry with its reason (`flow/useful_skew.tcl`), then routing, antennas and reports (`build/flow/9_skew.odb`) |
| `flow/clock_swap.tcl` | trial, not in the flow: balance of the routed core register tree by master swaps, judged on the extraction (`runs/routed_clock_balance.rst`) |
| `flow/clock_bound.tcl` | trial, not in the flow: a bound on the length of the core clock tree's nets by repeaters, sourced by the tree stage (`runs/clock_net_bound.rst`) |
| `scripts/clock_estimate_error.tcl` | run by hand (command in its header): the error of placement estimates of the core registers' clock arrivals against the extraction, for several clock wire values |
| `make congestion-map` | the global route's congestion map, `build/flow/8_groute_congestion.png` |
| `make gds` | streams `build/flow/final/final.gds` with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist, the constraints of every mode, the scan chain description and a manifest in `build/flow/handoff/`; fails on a missing or empty view |
| `make clock-tree-report` | skew and insertion delay of each clock tree at slow and fast on the tree stage's database (`build/flow/clock_tree_*.rpt`); `CLOCK_ODB` with `CLOCK_SPEF` names another database and its extraction, or with `CLOCK_GUIDE` a global-routed database and its guides |
| `make clock-tree-report-routed` | the same on the skew stage's routed database with its extraction (`build/flow/clock_tree_routed_*.rpt`) |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make check-layout` | hold buffers, scan wire share, port register skew and the floorplan items on the final database, and the utilization on the stitched database (the routed figure reported beside it) |
| `make scan-shift` | flushes patterns through all 16 chains of the final netlist with the chain description, and checks that no macro enable toggles during shift (Icarus) |
| `make signoff-early` | the sign-off command's early checks on the placed database |
| `make signoff` | rebuilds everything to GDS, runs the full sign-off, the MBIST power case and the project's own scripts |

`build/` holds every generated file and is not committed.
