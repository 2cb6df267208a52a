#!/bin/sh
# Input unit and burst bank synthesis and timing at the slow corner
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/input/timing}
rtl=$root/rtl
mkdir -p "$out"
export TMPDIR=/tmp OUT=$out

# Map and time one unit: top, core clock port, sources
unit() {
    top=$1
    clock=$2
    shift 2
    echo "synthesizing $top"
    TOP=$top SOURCES="$*" yosys -q -l "$out/$top.synth.log" -c "$root/tests/input/synth.tcl" > /dev/null
    grep -E "cells$" "$out/$top.stat" | tail -1
    echo "timing $top"
    TOP=$top CORE_CLOCK=$clock openroad -no_init -exit "$root/tests/input/timing.tcl" > "$out/$top.sta.log" 2>&1
    grep -E "^worst|^tns|\(MET\)|\(VIOLATED\)" "$out/$top.sta.log"
}

unit bank_ctrl clk "$rtl/lipari_pkg.sv" "$rtl/bank_ctrl.sv" "$rtl/bank_collar.sv" "$rtl/pilot_collar.sv" \
    "$rtl/sram_bank.sv" "$rtl/sram_pilot.sv" "$rtl/clock_gate.sv"
unit input_unit clk "$rtl/lipari_pkg.sv" "$rtl/input_unit.sv" "$rtl/word_decoder.sv" "$rtl/config_regs.sv" \
    "$rtl/slot_control.sv" "$rtl/bank_writer.sv" "$rtl/fifo_sync.sv" "$rtl/clock_gate.sv"
SAMPLE_CLOCK=sample_clk unit input_capture core_clk "$rtl/input_capture.sv" "$rtl/sample_fifo.sv" \
    "$rtl/clock_gate.sv" "$rtl/sync_cell.sv"
