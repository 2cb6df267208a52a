#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-}
out=build/xcheck
models=$out/models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

# Build the cell models
tests/xcheck/make_models.sh "$models"

# Pick the design: the RTL, or a netlist given as argument
if [ -z "$netlist" ]; then
    name=rtl
    mkdir -p "$out/$name"
    design=$out/$name/lipari_demod.v
    rtl=(rtl/lipari_pkg.sv)
    for file in rtl/*.sv; do
        [ "$file" = rtl/lipari_pkg.sv ] || rtl+=("$file")
    done

    # Elaborate the RTL with slang first, because Icarus 13 cannot read some of
    # its SystemVerilog. --no-proc keeps the if and case statements, so an
    # unknown condition resolves as in the source. proc_clean drops the empty
    # switches that write_verilog prints wrongly, and bwmuxmap turns a write to
    # a variable bit into gates, which spread an unknown index to every bit.
    echo "elaborating ${#rtl[@]} RTL files"
    TMPDIR=/tmp yosys -q -l "$out/$name/elaborate.log" -p "
        read_liberty -lib $cells/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty -lib $cells/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
        read_liberty -lib $cells/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
        read_liberty -lib $cells/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
        read_slang --no-proc --top lipari_demod ${rtl[*]}
        hierarchy -top lipari_demod
        proc_clean
        bwmuxmap
        write_verilog -noattr $design
    " > /dev/null 2>&1 || { tail -n 20 "$out/$name/elaborate.log"; echo "XCHECK FAIL: the RTL does not elaborate"; exit 1; }
else
    if [ ! -f "$netlist" ]; then
        echo "XCHECK FAIL: no netlist at $netlist"
        exit 1
    fi
    name=$(basename "$netlist" .v)
    mkdir -p "$out/$name"
    design=$netlist
fi

# Compile with the kit's SRAM models in their functional view
echo "compiling $design"
iverilog -g2012 -DFUNCTIONAL -o "$out/$name/xcheck.vvp" -s xcheck_tb \
    "$models"/*.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$design" tests/xcheck/xcheck_tb.sv > "$out/$name/compile.log" 2>&1 \
    || { tail -n 30 "$out/$name/compile.log"; echo "XCHECK FAIL: $design does not compile"; exit 1; }

# Run the scenarios side by side, and once without rst_n, which must fail
runs=(reset slot notap noreset)
for run in "${runs[@]}"; do
    case $run in
        reset) args=() ;;
        slot) args=(+slot) ;;
        notap) args=(+notap) ;;
        noreset) args=(+no_rst) ;;
    esac
    vvp -n "$out/$name/xcheck.vvp" ${args[@]+"${args[@]}"} > "$out/$name/$run.log" 2>&1 &
done
echo "running ${runs[*]} on $name"
wait

# Report each run
passed=0
failed=0
for run in "${runs[@]}"; do
    expect=PASS
    [ "$run" = noreset ] && expect=FAIL
    log=$out/$name/$run.log
    echo "--- $run"
    grep -v "finish called" "$log" | sed 's/^/    /'
    verdict=$(grep "^XCHECK" "$log" | tail -n 1 || true)
    printf "%-8s %s (expected %s)\n" "$run" "${verdict:-no verdict}" "$expect"
    if [[ "$verdict" == "XCHECK $expect"* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "xcheck: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "XCHECK FAIL on $name"
    exit 1
fi
echo "XCHECK PASS on $name"
