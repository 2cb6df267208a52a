#!/usr/bin/env bash
# Output unit bench: reference model, cases, simulation and broken-RTL runs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/output
cases=$root/tests/cases/output
mkdir -p "$out"

passed=0
failed=0

report() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Build a bench from an RTL folder: objects, RTL folder, top, design files
build() {
    local objects=$1
    local rtl=$2
    local top=$3
    shift 3
    local sources=("$rtl/lipari_pkg.sv")
    for file in "$@"; do
        sources+=("$rtl/$file")
    done
    rm -rf "$objects"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-TIMESCALEMOD \
        -I"$rtl" -I"$root/tests/output" --top-module "$top" -Mdir "$objects" \
        "${sources[@]}" "$root/tests/output/kit_models.sv" "$root/tests/output/$top.sv" > "$objects.log" 2>&1
}

output_files=(demapper.sv word_packer.sv output_unit.sv)
scheduler_files=(clock_gate.sv lane_queue.sv scheduler.sv)

echo "checking the reference model"
python3 "$root/model/output.py" | tee "$out/model.log" | sed 's/^/  /'
report "${PIPESTATUS[0]}" "reference model self-check"

echo "writing the cases from the model"
rm -rf "$out/cases"
python3 "$root/tests/output/make_cases.py" "$out/cases" | sed 's/^/  /'
diff -r -q "$out/cases" "$cases" > /dev/null
report $? "cases in tests/cases/output match the model"

echo "building the benches"
build "$out/obj" "$root/rtl" tb_output "${output_files[@]}"
report $? "output bench build"
build "$out/obj_scheduler" "$root/rtl" tb_scheduler "${scheduler_files[@]}"
report $? "scheduler bench build"
build "$out/obj_three" "$root/rtl" tb_three_lanes "${output_files[@]}"
report $? "three-lane output bench build"

echo "running the output unit bench"
"$out/obj/Vtb_output" +cases="$cases" > "$out/sim.log" 2>&1
grep -E "^(run|  |PASS|FAIL)" "$out/sim.log"
grep -q "^4 passed, 0 failed" "$out/sim.log"
report $? "output unit bench"

echo "running the output unit bench at three lanes"
"$out/obj_three/Vtb_three_lanes" +cases="$cases" > "$out/sim_three.log" 2>&1
grep -E "^(three|  |PASS|FAIL)" "$out/sim_three.log"
grep -q "^4 passed, 0 failed" "$out/sim_three.log"
report $? "output unit bench at three lanes"

echo "running the scheduler bench"
"$out/obj_scheduler/Vtb_scheduler" > "$out/sim_scheduler.log" 2>&1
grep -E "^(  |PASS|FAIL)" "$out/sim_scheduler.log"
grep -q "^1 passed, 0 failed" "$out/sim_scheduler.log"
report $? "scheduler bench"

# Each broken copy of the RTL must make the bench fail
mutations=(
    "tb_output|demapper.sv|s/12'd456/12'd460/|16QAM knee moved"
    "tb_output|demapper.sv|s/magnitude = value\[7:1\] + 7'(value\[0\]);/magnitude = value[7:1];/|rounding dropped"
    "tb_output|word_packer.sv|s/assign second_word = {1'b1,/assign second_word = {1'b0,/|last flag lost on a padded word"
    "tb_output|output_unit.sv|s/assign load = soft_clk;/assign load = ~soft_clk;/|port loads where soft_clk rises"
    "tb_output|output_unit.sv|s/2'd1: soft_data <= status.dropped;/2'd1: soft_data <= status.ignored;/|status word 1 swapped"
    "tb_output|output_unit.sv|s/(\&done) \& ~demapper_busy/done[0] \& ~demapper_busy/|status once lane 0 ends"
    "tb_three_lanes|output_unit.sv|s/localparam int DEPTH = (LANES > 2) ? 8 : 4;/localparam int DEPTH = 4;/|word queue of four at three lanes"
    "tb_scheduler|scheduler.sv|s/if (work\[l\] < best)/if (work[l] <= best)/|highest lane wins a tie"
    "tb_scheduler|scheduler.sv|s/WIDTH_2: burst_work = 5'd2;/WIDTH_2: burst_work = 5'd1;/|50 kHz burst counted as 25 kHz"
    "tb_scheduler|lane_queue.sv|s/space <= filled_next != 5'(DEPTH);/space <= filled_next != 5'(DEPTH + 1);/|queue overfilled"
)
for mutation in "${mutations[@]}"; do
    IFS='|' read -r top file edit name <<< "$mutation"
    broken=$out/broken
    rm -rf "$broken"
    mkdir -p "$broken"
    cp "$root"/rtl/*.sv "$broken/"
    sed -i "$edit" "$broken/$file"
    if cmp -s "$root/rtl/$file" "$broken/$file"; then
        report 1 "broken RTL ($name): edit did not apply"
        continue
    fi
    echo "running $top on broken RTL: $name"
    if [ "$top" = tb_scheduler ]; then
        build "$out/obj_broken" "$broken" "$top" "${scheduler_files[@]}"
    else
        build "$out/obj_broken" "$broken" "$top" "${output_files[@]}"
    fi
    "$out/obj_broken/V$top" +cases="$cases" > "$out/sim_broken.log" 2>&1
    grep -E "^(FAIL|  mismatch)" "$out/sim_broken.log" | head -3 | sed 's/^/  /'
    ! grep -q " passed, 0 failed" "$out/sim_broken.log"
    report $? "$top fails on broken RTL: $name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
