#!/usr/bin/env bash
# Lipari-DEMOD bench runs
set -euo pipefail

cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench/run}
models=${BENCH_MODELS:-build/bench/cell_models}
period_ns=8.68
tests=${*:-workload mbist mbist_fault plans wide mixed early_strobe outrun wrap lead resets notap}

# Collect the design files, package first
if [ -n "${BENCH_RTL:-}" ]; then
    read -r -a rtl <<< "$BENCH_RTL"
else
    rtl=(rtl/lipari_pkg.sv)
    for file in rtl/*.sv; do
        [ "$file" = rtl/lipari_pkg.sv ] || rtl+=("$file")
    done
fi

# Collect cell models, the kit's SRAM core and the SRAM macro models of sign-off
if [ ! -d "$models" ]; then
    bash tests/xcheck/make_models.sh "$models"
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=("$models"/*.v
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    tb/sram_models.sv)

# Build
mkdir -p "$out"
echo "building lipari_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style ${BENCH_VFLAGS:-} \
    +define+FUNCTIONAL --top-module lipari_tb -Mdir "$out/obj" -o lipari_tb \
    "${cells[@]}" "${rtl[@]}" tb/sample_driver.sv tb/jtag_driver.sv \
    tb/soft_monitor.sv tb/soft_scoreboard.sv tb/lipari_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }
grep -E "^%(Warning|Error)[^:]*: tb/" "$out/build.log" | grep -v ZERODLY || true

# Run every test and keep its log
status=0
for test in $tests; do
    start=$(date +%s.%N)
    "$out/obj/lipari_tb" +test="$test" ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$out/$test.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v "^- " "$out/$test.log" | tail -n 1)
    figures=$(grep -h "^FIGURE" "$out/$test.log" | tr '\n' ' ' || true)
    printf "%-14s %6.1f s  %s %s\n" "$test" "$seconds" "$verdict" "$figures"
    if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$test.log"; then
        status=1
    fi
done
exit $status
