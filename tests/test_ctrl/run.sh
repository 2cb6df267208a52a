#!/usr/bin/env bash
# Test unit testbench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/test/bench}
simulator=${1:-icarus}
mkdir -p "$build"

sources=(
    "$rtl/sync_cell.sv"
    "$rtl/clock_gate.sv"
    "$rtl/tap_controller.sv"
    "$rtl/tap_registers.sv"
    "$rtl/mbist_sequencer.sv"
    "$rtl/test_ctrl.sv"
    "$here/cell_models.sv"
    "$here/bist_collar_model.sv"
    "$here/tb_test_ctrl.sv"
)

echo "building the testbench with $simulator against $rtl"
case $simulator in
    icarus)
        iverilog -g2012 -o "$build/tb_test_ctrl.vvp" -s tb_test_ctrl "${sources[@]}"
        echo "simulating"
        vvp -n "$build/tb_test_ctrl.vvp" | tee "$build/tb_test_ctrl.log"
        ;;
    verilator)
        verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            --top-module tb_test_ctrl -Mdir "$build/obj" "${sources[@]}" > "$build/build.log"
        echo "simulating"
        "$build/obj/Vtb_test_ctrl" | tee "$build/tb_test_ctrl.log"
        ;;
    *)
        echo "unknown simulator $simulator, use icarus or verilator" >&2
        exit 2
        ;;
esac

grep -q "^PASS all tests" "$build/tb_test_ctrl.log"
