#!/bin/sh
# Front end unit test: model vectors, RTL simulation, optional synthesis and timing
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/frontend}
rtl=${RTL:-$root/rtl}
cases=$root/tests/cases/frontend
mkdir -p "$out/sim"
cd "$root"

echo "== vectors from the model"
python3 tests/frontend/make_cases.py "$cases"
items=$(grep -vc '^//' "$cases/slots_bursts.hex")
slots=$(grep -vc '^//' "$cases/slots_config.hex")

echo "== compile"
iverilog -g2012 -o "$out/sim/front_end_tb.vvp" -s front_end_tb \
    -Pfront_end_tb.ITEMS="$items" -Pfront_end_tb.SLOTS="$slots" \
    "$rtl/lipari_pkg.sv" "$rtl/clock_gate.sv" "$rtl/cordic.sv" "$rtl/detector.sv" \
    "$rtl/estimator.sv" "$rtl/front_end.sv" \
    tests/frontend/sg13g2_slgcp_1.v tests/frontend/front_end_tb.sv 2>&1 | grep -v "sorry: constant selects" || true

echo "== simulate"
vvp -n "$out/sim/front_end_tb.vvp" +cases="$cases/slots" | tee "$out/sim/front_end_tb.log"
grep -q "^PASS front_end" "$out/sim/front_end_tb.log"

if [ "$1" = "synth" ]; then
    echo "== synthesis"
    mkdir -p "$out/synth"
    OUT="$out/synth" TMPDIR=/tmp yosys -q -c tests/frontend/synth.tcl > "$out/synth/yosys.log"
    grep -E "cells|sg13g2_dfrbpq|sg13g2_slgcp" "$out/synth/cells.txt"
    echo "== timing"
    OUT="$out/synth" openroad -no_init -exit tests/frontend/timing.tcl > "$out/synth/timing.log"
    grep -E "slack|wns|tns|Inserted" "$out/synth/timing.log"
fi
