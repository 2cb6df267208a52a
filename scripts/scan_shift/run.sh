#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

usage="usage: scripts/scan_shift/run.sh NETLIST CHAIN_FILE [--self-test]"
netlist=${1:-}
chain_file=${2:-}
self_test=0
case ${3:-} in
    "") ;;
    --self-test) self_test=1 ;;
    *) echo "$usage"; exit 2 ;;
esac
if [ -z "$netlist" ] || [ -z "$chain_file" ] || [ $# -gt 3 ]; then
    echo "$usage"
    exit 2
fi
for file in "$netlist" "$chain_file"; do
    if [ ! -f "$file" ]; then
        echo "SCAN_SHIFT FAIL: no file $file"
        exit 1
    fi
done

start=$(date +%s)
full=${SCAN_SHIFT_FULL:-0}
out=${SCAN_SHIFT_OUT:-build/scanshift}/$(basename "$netlist" .v)
sim_timeout=${SCAN_SHIFT_TIMEOUT:-600}
if [ "$full" = 1 ]; then
    out=${out}_full
    sim_timeout=${SCAN_SHIFT_TIMEOUT:-900}
fi
models=$out/models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tool=(python3 "$here/scan_netlist.py")
read -r -a tap_resets <<< "${SCAN_SHIFT_TAP_RESET:-pulsed}"
mkdir -p "$out"

fail() {
    echo "SCAN_SHIFT FAIL: $1"
    exit 1
}

# Build the cell models
# Icarus runs the Liberty models with zero delay, and a flop behind a deeper clock tree would then take its neighbour's new bit on the same edge. The copies give every flop and latch output a 100 ps delay.
echo "building cell models in $models"
bash tests/xcheck/make_models.sh "$models/liberty" | sed 's/^/    /' || fail "cell models not built"
TMPDIR=/tmp yosys -q -p "
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    write_verilog -blackboxes -noattr $models/sram_black_boxes.v
" > /dev/null || fail "SRAM black boxes not written"
rm -rf "$models/sim"
"${tool[@]}" models "$models/sim" "$models"/liberty/*.v "$models/sram_black_boxes.v" --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef" \
    | sed 's/^/    /' || fail "cell models not copied"
echo "    SRAM macros are empty black boxes: no chain passes through them, their outputs float and their enable pins are watched"

# Check the netlist against the chain file
echo "reading $netlist and $chain_file"
"${tool[@]}" prepare "$netlist" "$chain_file" "$out" --models "$models"/sim/*.v | tee "$out/prepare.log" | sed 's/^/    /'
prepare_status=${PIPESTATUS[0]}
[ "$prepare_status" -le 1 ] || fail "netlist or chain file not readable"

# Compile a netlist with the testbench
# The shift cone takes about half the time of the whole netlist. SCAN_SHIFT_FULL=1 simulates every cell instead.
compile() {
    local design=$1 dir=$2
    [ "$full" = 1 ] || design=$dir/shift_cone.v
    iverilog -g2012 -I "$dir" -o "$dir/scan_shift.vvp" -s scan_shift_tb \
        "$models"/sim/*.v "$design" "$here/scan_shift_tb.sv" > "$dir/compile.log" 2>&1
}

# Run one simulation under the time limit and show its progress lines
simulate() {
    local dir=$1 tap_reset=$2 label=$3
    timeout "$sim_timeout" stdbuf -oL vvp -n "$dir/scan_shift.vvp" +tap_reset="$tap_reset" 2>&1 \
        | tee "$dir/$tap_reset.log" | grep --line-buffered -E "^\[|^MISMATCH|^SCAN_SHIFT" | sed -u "s/^/    $label: /"
    if [ "${PIPESTATUS[0]}" -eq 124 ]; then
        echo "SCAN_SHIFT TIMEOUT after $sim_timeout s of wall time" | tee -a "$dir/$tap_reset.log" | sed "s/^/    $label: /"
    fi
    return 0
}

# Break a copy for the self-test
if [ $self_test -eq 1 ]; then
    broken=$out/broken
    mkdir -p "$broken"
    echo "self-test: writing a broken copy of the netlist"
    "${tool[@]}" corrupt "$netlist" "$chain_file" "$broken/broken.v" "$broken/expect.json" --models "$models"/sim/*.v \
        | sed 's/^/    /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "self-test netlist not written"
    "${tool[@]}" prepare "$broken/broken.v" "$chain_file" "$broken" --models "$models"/sim/*.v > "$broken/prepare.log" \
        || { [ $? -le 1 ] || fail "self-test netlist not readable"; }
fi

# Compile
if [ "$full" = 1 ]; then
    echo "compiling every cell of $netlist"
else
    echo "compiling the shift cone of $netlist"
fi
compile "$netlist" "$out" &
compile_pid=$!
if [ $self_test -eq 1 ]; then
    echo "compiling the broken copy"
    compile "$broken/broken.v" "$broken" &
    broken_pid=$!
    wait $broken_pid || { tail -n 20 "$broken/compile.log"; fail "broken copy does not compile"; }
fi
wait $compile_pid || { tail -n 20 "$out/compile.log"; fail "$netlist does not compile"; }

# Simulate
pids=()
for tap_reset in "${tap_resets[@]}"; do
    echo "simulating with jtag_trst_n $tap_reset"
    simulate "$out" "$tap_reset" "$tap_reset" &
    pids+=($!)
done
if [ $self_test -eq 1 ]; then
    echo "simulating the broken copy with jtag_trst_n pulsed"
    simulate "$broken" pulsed broken &
    pids+=($!)
fi
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Summarize
runs=()
for tap_reset in "${tap_resets[@]}"; do
    runs+=("jtag_trst_n $tap_reset=$out/$tap_reset.log")
done
"${tool[@]}" summarize "$out/chains.json" "${runs[@]}"
status=$?

self_status=0
if [ $self_test -eq 1 ]; then
    "${tool[@]}" self-check "$broken/chains.json" "$broken/expect.json" "$broken/pulsed.log"
    self_status=$?
fi

seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || [ $self_status -ne 0 ]; then
    what=""
    [ $status -ne 0 ] && what="chains of $netlist"
    [ $self_status -ne 0 ] && what="${what:+$what, }self-test"
    echo "SCAN_SHIFT FAIL ($what) in $seconds s"
    exit 1
fi
echo "SCAN_SHIFT PASS on $netlist in $seconds s"
