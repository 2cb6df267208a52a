# Scan shift simulation

The scan shift simulation loads patterns into all 16 scan chains of a
Lipari-DEMOD gate-level netlist at once, shifts them out at the scan pads and
compares every bit. It measures the length of each chain from the simulation
and holds it and the order of the flops to the scan chain description file
that the hand-off writes. It also watches the enable pins of the SRAM macros,
which must stay idle while you shift. Icarus Verilog runs it, so an unknown
value at a scan output is seen as X and fails the run.

## Running it

You give the netlist and the chain file:

    scripts/scan_shift/run.sh build/flow/final/final.v build/flow/handoff/lipari_demod_scan_chains.json --self-test

To check a stage before the final netlist exists, write a netlist and a chain
file from its database first. The chain script needs the environment that
the Makefile exports.

    SCAN_ODB=build/flow/6_stitch.odb SCAN_NETLIST=build/scanshift/6_stitch.v \
        openroad -no_init -no_splash -exit scripts/scan_shift/write_netlist.tcl
    CHAIN_ODB=build/flow/6_stitch.odb CHAIN_FILE=build/scanshift/6_stitch_chains.json \
        openroad -no_init -no_splash -exit flow/chains.tcl

The script prints each step, one line per chain for each run and a final
`SCAN_SHIFT PASS` or `SCAN_SHIFT FAIL` line.

| Exit status | Meaning |
|---|---|
| 0 | every chain passed (and the self-test caught the broken copy) |
| 1 | a chain or a macro enable failed, a file is missing or unreadable, the netlist does not compile, or a simulation timed out |
| 2 | wrong arguments |

| Variable | Default | Effect |
|---|---|---|
| `SCAN_SHIFT_TIMEOUT` | 600 s (900 s with `SCAN_SHIFT_FULL`) | wall-clock limit of each simulation; the 3,210 cycles on the 24,000-instance shift cone of the final netlist take about 300 s |
| `SCAN_SHIFT_FULL` | 0 | 1 simulates every cell of the netlist instead of the shift cone |
| `SCAN_SHIFT_TAP_RESET` | `pulsed` | `held` keeps `jtag_trst_n` low for the whole run, and `held pulsed` runs both |
| `SCAN_SHIFT_OUT` | `build/scanshift` | output folder |

Output goes to `<output folder>/<netlist name>/`, and to a folder with the
suffix `_full` when you set `SCAN_SHIFT_FULL`.

## Chain file

The hand-off traces the chains in the final database and writes them as JSON
(`lipari_demod_scan_chains.json`, by `flow/chains.tcl`). The trace starts at
the SCD pin of every scan flop and follows the net back to the flop or port
that shifts into it. Buffers and delay cells are passed, a lockup latch is
passed from its D pin, and the test_mode AND gate at the chain head and the
test_mode mux at the scan-out pad are passed on their test inputs. Each chain
is then walked from its scan-in port to the flop that the scan-out pad traces
back to. The script stops without writing the file when a scan input is open
or driven by logic, a flop shifts into two flops, a chain does not reach its
scan-out port, or a scan flop is on no chain and not tied off.

Beside the design name and the database it was traced from, the file holds
one object for each chain:

| Key | Value |
|---|---|
| `chain` | chain number, 0 to 15 |
| `scan_in`, `scan_out` | top-level ports (`sample_i[0]`, `soft_data[0]`) |
| `length` | number of scan flops |
| `scan_out_latch` | lockup latch between the last flop and the scan-out port, or null |
| `cells` | the scan flops in shift order, first the one next to `scan_in` |

and one object for each cell:

| Key | Value |
|---|---|
| `instance` | instance name as in the netlist, without escapes |
| `cell` | library cell |
| `clock` | root of its clock tree, a port or the cell where the trace stopped |
| `scan_in_pin`, `scan_out_pin` | `SCD` and the output that shifts on, `Q` or `Q_N` |
| `lockup_latch` | lockup latch between the previous flop and this one, or null |

The simulation probes `scan_out_pin`, and a chain that shifts on `Q_N` fails
the chain file check, because the testbench does not invert bits.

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
| Chain file | the ports are those of the test setup, every flop of the file is a scan flop on that net of the cell type given, listed once, every lockup latch is a latch in the netlist, and no scan flop on the scan enable is left out |
| Length | exactly one delay, up to twice the pattern length, brings every bit shifted in back out at the scan output, and it equals the length in the file |
| Flop count | the measured lengths add up to the number of scan flops on the scan enable, counted in the netlist |
| Flush | every bit that leaves a chain after it was loaded equals the bit shifted in, with no X or Z |
| Flop state | after each pattern, the flop at position p of the file holds the bit shifted in p + 1 cycles earlier |
| Macro enables | no `A_MEN`, `A_BIST_MEN` or `A_BIST_EN` pin of the 12 SRAM macros changes from the first shift cycle to the last, and each is at 0 or 1 when shifting starts |

The flop state check names the first flop that did not hold its bit, which
locates a break in a chain. It also catches a file whose order differs from
the netlist when the lengths agree.

The macro enable check counts every event on the pins, zero-width glitches
too, and names each pin that moved with its start value and number of
changes. test_mode and the scan enable are high for the whole run, so the
check covers the whole shift. An enable that is held idle by gating with the
scan enable is known from time zero. One that follows flop state starts at X,
because the flops are not reset, and fails.

## Cell models

The cell models are written from the kit's Liberty files by the same script
that the four-state reset simulation uses. With zero-delay models, a flop
behind a deeper branch of the clock tree would take its neighbour's new bit on
the same edge. The copies used here therefore give the Q and Q_N outputs of
every flip-flop and latch a 100 ps delay. The SRAM macros are empty black
boxes, because no chain passes through them, and their outputs float. The
testbench reads the macro enable pins on the ports of the black boxes. Bond
pads get empty modules written from their LEF view.

## Shift cone

By default only the cells that can affect a shift are simulated: every cell
that drives, directly or through other cells, the SCD, SCE, CLK or RESET_B
pin of a scan flop, the CLK or SCE pin of a clock gate, a lockup latch, a
scan output or a macro enable pin. The D pins of the scan flops and the GATE
pins of the clock gates are left open, and a macro keeps only its enable
pins. A flop that does not see the scan enable then loads X, and a clock gate
without its test enable passes X, so the cut can only make a run fail, never
pass. On the final database the cone holds 22,621 of 75,506 instances, and a
run with the self-test takes about 140 s on four threads. The whole netlist
takes about 200 s without the self-test and gives the same result for every
chain, pattern, flop and macro pin.

## Self-test

With `--self-test` the script also writes a broken copy of the netlist and
simulates it with `jtag_trst_n` released:

- the scan input of a flop in the middle of chain 5 is left open, which cuts
  the chain and fills the rest of it with X
- a flop in the middle of chain 2 is moved to the middle of chain 9, so chain 2
  becomes one flop shorter and chain 9 one flop longer
- the `A_MEN` pin of the first SRAM macro by name is driven from a flop in
  the middle of chain 12

The self-test passes only when chain 5 fails with X at its scan output, chains
2 and 9 are measured one flop short and one flop long and fail on length, all
other chains pass, and the macro enable check reports the `A_MEN` pin as
toggled. The other macro pins are not judged in the broken copy.

## Limits

The simulation has no cell or wire delays, so it shows the function of the
chains but not their timing. Hold on the scan paths, the lockup latch timing
and the slew of the scan enable net need static timing analysis in shift
mode. Capture cycles are not simulated. The macro check watches the three
enable pins only, so the clocks, write enables and addresses of the macros
are not judged, and it runs in the shift state that this testbench sets, with
the TAP in Test-Logic-Reset. The parser reads netlists as OpenROAD writes them
and stops on an `assign` statement.
