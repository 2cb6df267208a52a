#!/bin/sh
# Input unit and burst bank testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/input/sim}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/input
mkdir -p "$build"

# Build with the kit's SRAM models and bench models of the two cells the wrappers use.
# Keep every function whole, because this Verilator release loses fork state when it splits the test process.
echo "building the bench in $build"
verilator --binary --timing -j 4 --top-module input_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --output-split-cfuncs 0 +define+FUNCTIONAL \
    --Mdir "$build" -o input_tb \
    "$rtl/lipari_pkg.sv" \
    "$rtl/clock_gate.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv" \
    "$rtl/sram_bank.sv" "$rtl/sram_pilot.sv" \
    "$rtl/input_capture.sv" "$rtl/sample_fifo.sv" \
    "$rtl/word_decoder.sv" "$rtl/config_regs.sv" "$rtl/fifo_sync.sv" \
    "$rtl/slot_control.sv" "$rtl/bank_writer.sv" "$rtl/input_unit.sv" \
    "$rtl/bank_collar.sv" "$rtl/pilot_collar.sv" "$rtl/bank_ctrl.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$bench/sg13g2_slgcp_1.sv" "$bench/sg13g2_dfrbpq_1.sv" \
    "$bench/input_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run with unreset registers and SRAM words at random power-up values
seed=${SEED:-1}
echo "running with seed $seed"
"$build/input_tb" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$build/run.log"
grep -q "^input bench: PASS" "$build/run.log"
