# Scan shift simulation

The scan shift simulation loads patterns into all 16 scan chains of a
Lipari-DEMOD gate-level netlist at once, shifts them out at the scan pads and
compares every bit. It measures the length of each chain from the simulation
and holds it to the chain report of the stitching stage. Icarus Verilog runs
it, so an unknown value at a scan output is seen as X and fails the run.

## Running it

You give the netlist and the chain report:

    scripts/scan_shift/run.sh build/flow/final/final.v build/flow/6_stitch_chains.rpt

To check a stage before the final netlist exists, write a netlist from its
database first:

    SCAN_ODB=build/flow/6_stitch.odb SCAN_NETLIST=build/scanshift/6_stitch.v \
        openroad -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl

The script prints each step, one line per chain for each run and a final
`SCAN_SHIFT PASS` or `SCAN_SHIFT FAIL` line.

| Exit status | Meaning |
|---|---|
| 0 | every chain passed (and the self-test caught the broken copy) |
| 1 | a chain failed, a file is missing or unreadable, the netlist does not compile, or a simulation timed out |
| 2 | wrong arguments |

| Variable | Default | Effect |
|---|---|---|
| `SCAN_SHIFT_TIMEOUT` | 240 s (900 s with `SCAN_SHIFT_FULL`) | wall-clock limit of each simulation |
| `SCAN_SHIFT_FULL` | 0 | 1 simulates every cell of the netlist instead of the shift cone |
| `SCAN_SHIFT_TAP_RESET` | `pulsed` | `held` keeps `jtag_trst_n` low for the whole run, and `held pulsed` runs both |

Output goes to `build/scanshift/<netlist name>/`, and to a folder with the
suffix `_full` when you set `SCAN_SHIFT_FULL`.

## Test setup

The pins are set as the interface document describes them (Scan test).

| Pin | Value in shift |
|---|---|
| `test_mode` | 1 for the whole run |
| `sample_valid` | 1, the scan enable |
| `sample_i[k]` | scan input of chain k, k = 0 to 7 |
| `sample_q[k-8]` | scan input of chain k, k = 8 to 15 |
| `soft_data[k]` | scan output of chain k |
| `core_clk` | 40 ns period |
| `rst_n` | 1, never pulsed |
| `jtag_trst_n` | low for the first two cycles, then high |
| `jtag_tms` | 1 |
| `jtag_tck`, `sample_clk` | 0 |

Every input changes 5 ns after the rising edge of `core_clk`, and the scan
outputs are strobed 35 ns after it. The TAP is reset before the first shift
and then stays in Test-Logic-Reset, as the test description asks when the TAP
is not used (Test-mode clocking). `jtag_trst_n` must not stay low while you
shift, because it also resets the start synchronizer and the sequencer's copy
of the start toggle, which are on a chain. Set `SCAN_SHIFT_TAP_RESET=held` to
see the effect.

## Patterns and checks

Five patterns are shifted back to back, each 8 cycles longer than the longest
chain, so that every chain is fully loaded with each of them:

1. pseudo-random, a different 32-bit LFSR sequence on each chain
2. all zeros
3. all ones
4. 0011 repeated
5. a second pseudo-random sequence, which unloads the 0011 pattern

The checks are:

| Check | Passes when |
|---|---|
| Scan enable | the test enables of all clock gates trace back, through buffers and inverter pairs, to one net |
| Report | every flop of the report is a scan flop on that net, listed once, and no scan flop on it is left out |
| Length | exactly one delay, up to twice the pattern length, brings every bit shifted in back out at the scan output, and it equals the reported length |
| Flop count | the measured lengths add up to the number of scan flops on the scan enable, counted in the netlist |
| Flush | every bit that leaves a chain after it was loaded equals the bit shifted in, with no X or Z |
| Flop state | after each pattern, the flop at position p of the report holds the bit shifted in p + 1 cycles earlier |

The flop state check names the first flop that did not hold its bit, which
locates a break in a chain. It also catches a report whose order differs from
the netlist when the lengths agree.

## Cell models

The cell models are written from the kit's Liberty files by the same script
that the four-state reset simulation uses. With zero-delay models, a flop
behind a deeper branch of the clock tree would take its neighbour's new bit on
the same edge. The copies used here therefore give the Q and Q_N outputs of
every flip-flop and latch a 100 ps delay. The SRAM macros are empty black
boxes, because no chain passes through them, and their outputs float. Bond
pads get empty modules written from their LEF view.

## Shift cone

By default only the cells that can affect a shift are simulated: every cell
that drives, directly or through other cells, the SCD, SCE, CLK or RESET_B
pin of a scan flop, the CLK or SCE pin of a clock gate, a lockup latch or a
scan output. The D pins of the scan flops and the GATE pins of the clock
gates are left open. A flop that does not see the scan enable then loads X,
and a clock gate without its test enable passes X, so the cut can only make a
run fail, never pass. On the stitched database the cone holds 16,286 of
67,287 instances, and a run with the self-test takes about 80 s on four
threads. The whole netlist takes about 200 s without the self-test and gives
the same result for every chain, pattern and flop.

## Self-test

With `--self-test` the script also writes a broken copy of the netlist and
simulates it with `jtag_trst_n` released:

- the scan input of a flop in the middle of chain 5 is left open, which cuts
  the chain and fills the rest of it with X
- a flop in the middle of chain 2 is moved to the middle of chain 9, so chain 2
  becomes one flop shorter and chain 9 one flop longer

The self-test passes only when chain 5 fails with X at its scan output, chains
2 and 9 are measured one flop short and one flop long and fail on length, and
all other chains pass.

## Limits

The simulation has no cell or wire delays, so it shows the function of the
chains but not their timing. Hold on the scan paths, the lockup latch timing
and the slew of the scan enable net need static timing analysis in shift
mode. Capture cycles are not simulated. The parser reads netlists as
OpenROAD writes them and stops on an `assign` statement.
