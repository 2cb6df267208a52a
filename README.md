# Lipari-DEMOD

Lipari-DEMOD is a VDE-TER burst demodulator for VDES coastal stations, built as
a packaged part in IHP SG13G2. It takes the samples of four antenna sectors
(16 channel units of 19.2 ksymbol/s) on a source-synchronous port, stores each
slot in ten burst banks, finds and estimates every burst, equalizes it in two
lanes and returns 4-bit max-log LLRs on a forwarded-clock soft-bit port. The
core runs at 115.2 MHz, with 78 pads, full scan and memory BIST through an
IEEE 1149.1 TAP.

![Placed layout](runs/lipari_place.png)

The design is **not signed off**. It is placed on its floorplan; clock tree,
routing, fill, seal ring and GDS are not built yet.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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

It runs `signoff run signoff/lipari_demod.toml --only lock,design,bench,mutants`,
the flow through global placement, the floorplan check, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make vectors` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | runs the top-level bench locally (`tb/run.sh`) |
| `make units` | runs the unit benches under `tests/` |
| `make xcheck` | four-state reset simulation in Icarus |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the physical flow, one database per stage in `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff-early` | the sign-off command's early checks on the placed database |

`build/` holds every generated file and is not committed.
