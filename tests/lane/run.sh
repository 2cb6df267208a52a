#!/bin/bash
# Lane unit test against the lane model
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/lane
mkdir -p "$OUT"
cd "$ROOT"

# Check that the vectors match the model
echo "checking vectors against model/lane.py"
rm -rf "$OUT/vectors"
python3 tests/lane/make_vectors.py --output "$OUT/vectors" > /dev/null
if ! diff -rq tests/cases/lane "$OUT/vectors"; then
    echo "FAIL vectors differ from the model, rerun tests/lane/make_vectors.py"
    exit 1
fi

# Build the testbench
echo "building testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-INITIALDLY \
    --Mdir "$OUT/obj_dir" -Irtl --top-module lane_tb -o lane_tb \
    rtl/lipari_pkg.sv tests/lane/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/phasor_rom.sv \
    rtl/lane_reciprocal.sv rtl/lane_fetch.sv rtl/lane_pilot.sv rtl/lane_dot_product.sv rtl/lane_fir.sv \
    rtl/lane_complex_multiplier.sv rtl/lane_loop.sv rtl/lane.sv tests/lane/lane_tb.sv > "$OUT/build.log" 2>&1 || {
    cat "$OUT/build.log"
    echo "FAIL build"
    exit 1
}

# Run with random grants and stalls, then at one grant every 8 cycles with the rate checked
failed=0
run() {
    local name=$1
    shift
    echo "run $name: $*"
    "$OUT/obj_dir/lane_tb" "$@" | tee "$OUT/$name.log" | grep -E "^(burst .*cycles a symbol|PASS|FAIL)" || true
    grep -q "^PASS lane" "$OUT/$name.log" || failed=$((failed + 1))
}
run random +seed=1 +grant_percent=50 +pilot_percent=50 +ready_percent=70
run sparse +seed=2 +grant_percent=20 +pilot_percent=20 +ready_percent=40
run rate +seed=3 +grant_period=8 +pilot_percent=30 +ready_percent=100 +check_rate

if [ "$failed" -ne 0 ]; then
    echo "FAIL lane: $failed runs failed"
    exit 1
fi
echo "PASS lane: 3 runs"
