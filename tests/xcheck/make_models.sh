#!/usr/bin/env bash
# Cell models from the kit's Liberty files
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/xcheck/models}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Write one model per cell from its Liberty function. The clock gates carry a
# statetable that read_liberty cannot model, so they are skipped here and the
# hand-written model of sg13g2_slgcp_1 takes their place.
echo "building cell models in $out"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out/sg13g2_stdcell.v
    design -reset
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $out/sg13g2_io.v
" > /dev/null
cp tests/xcheck/sg13g2_slgcp_1.v "$out/"

# Add empty modules for the pad ring's corner and filler cells, which have no
# Liberty view but can appear in a final netlist
for cell in $(awk '/^MACRO/ {print $2}' $kit/sg13g2_io/lef/sg13g2_io.lef); do
    grep -q "^module $cell(" "$out/sg13g2_io.v" || echo "module $cell(); endmodule"
done > "$out/sg13g2_io_physical.v"

# Report the cells left without a model
grep "^Ignoring cell" "$out/yosys.log" || true
echo "$(grep -c '^module' "$out"/*.v | awk -F: '{n += $2} END {print n}') cell models written"
