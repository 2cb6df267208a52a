#!/bin/sh
# Front end testbench against broken copies of the RTL: every check must fire
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/frontend}/mutations
cases=$root/tests/cases/frontend
items=$(grep -vc '^//' "$cases/slots_bursts.hex")
slots=$(grep -vc '^//' "$cases/slots_config.hex")
mkdir -p "$out"
cd "$root"
failures=0

# Apply one edit to a copy of the RTL and expect the named check to fail
mutate() {
    name=$1
    file=$2
    edit=$3
    check=$4
    rm -rf "$out/$name"
    cp -r rtl "$out/$name"
    sed -i "$edit" "$out/$name/$file"
    if cmp -s "rtl/$file" "$out/$name/$file"; then
        echo "MUTATION $name: edit did not apply"
        failures=$((failures + 1))
        return
    fi
    iverilog -g2012 -o "$out/$name.vvp" -s front_end_tb -Pfront_end_tb.ITEMS="$items" -Pfront_end_tb.SLOTS="$slots" \
        "$out/$name/lipari_pkg.sv" "$out/$name/clock_gate.sv" "$out/$name/cordic.sv" \
        "$out/$name/detector.sv" "$out/$name/estimator.sv" "$out/$name/front_end.sv" \
        tests/frontend/sg13g2_slgcp_1.v tests/frontend/front_end_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
    vvp -n "$out/$name.vvp" +cases="$cases/slots" > "$out/$name.log" || true
    if grep -q "^PASS front_end" "$out/$name.log" || ! grep -q "$check" "$out/$name.log"; then
        echo "MUTATION $name: not caught (expected \"$check\")"
        failures=$((failures + 1))
    else
        echo "MUTATION $name: caught, $(grep -c FAIL "$out/$name.log") FAIL lines, first: $(grep -m1 "$check" "$out/$name.log")"
    fi
}

mutate magnitude_rounding estimator.sv "s/26'h0008000/26'h0000000/" "FAIL pilot"
mutate phase_centre estimator.sv "s/bin_centre = 16'd7168;/bin_centre = 16'd7169;/" "FAIL burst"
mutate missed_mask front_end.sv "s/missed\[tag\] <= 1'b1;/missed[tag] <= 1'b0;/" "FAIL marker"
mutate early_read front_end.sv "s/assign bank0_ready = .*/assign bank0_ready = 1'b1;/" "FAIL read of bank"
mutate macro_parity front_end.sv "s/assign pilot_write_macro = settings.number\[0\];/assign pilot_write_macro = !settings.number[0];/" "FAIL pilot macro"
mutate pilot_address front_end.sv "s/in_flight_addr <= {tag, 5'd0} + 9'(pilot_j);/in_flight_addr <= {tag, 5'd1} + 9'(pilot_j);/" "never written"
mutate zero_negative detector.sv "s/{word_data\[16 \* lane + 15\], word_data\[16 \* lane + 7\]}/{word_data[16 * lane + 15] | (word_data[16 * lane + 15 -: 8] == 8'd0), word_data[16 * lane + 7] | (word_data[16 * lane + 7 -: 8] == 8'd0)}/g" "FAIL burst"
mutate offset_tie detector.sv "s/if (metric3 > best_metric) begin/if (metric3 >= best_metric) begin/" "FAIL burst"
mutate bin_tie detector.sv "s/if (metric\[b\] > top_metric) begin/if (metric[b] >= top_metric) begin/" "FAIL burst"
mutate threshold front_end.sv "s/16'({best_metric, 1'b0}) >= settings.sync_min/16'({best_metric, 1'b0}) > settings.sync_min/" "FAIL marker"
mutate stuck_drain front_end.sv "s/if (!in_flight \&\& estimator_idle) begin/if (1'b0) begin/" "FAIL timeout"

if [ "$failures" -eq 0 ]; then
    echo "PASS mutations: every check fired"
else
    echo "FAIL mutations: $failures not caught"
    exit 1
fi
