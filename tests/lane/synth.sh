#!/bin/bash
# Lane synthesis and register-to-register timing at the slow corner
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/lane/synth
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PERIOD=${PERIOD:-7.4}

# Plain abc by default, or the flow's speed script with ABC=speed
ABC_OPTIONS="-D 8680"
if [ "${ABC:-plain}" = speed ]; then
    ABC_OPTIONS="-D 8680 -script $FLOW_HOME/scripts/abc_speed.script"
    OUT=$OUT/speed
fi
mkdir -p "$OUT"
export TMPDIR=/tmp

SOURCES="$ROOT/rtl/lipari_pkg.sv $ROOT/rtl/clock_gate.sv $ROOT/rtl/phasor_rom.sv \
$ROOT/rtl/lane_reciprocal.sv $ROOT/rtl/lane_fetch.sv $ROOT/rtl/lane_pilot.sv \
$ROOT/rtl/lane_dot_product.sv $ROOT/rtl/lane_fir.sv $ROOT/rtl/lane_complex_multiplier.sv $ROOT/rtl/lane_loop.sv $ROOT/rtl/lane.sv"

echo "synthesizing lane (abc $ABC_OPTIONS)"
yosys -q -l "$OUT/yosys.log" -p "
read_liberty -lib $LIB
read_slang $SOURCES --top lane
synth -top lane -flatten -booth -extra-map +/choices/kogge-stone.v
dfflibmap -liberty $LIB
abc $ABC_OPTIONS -liberty $LIB
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
stat -liberty $LIB
write_verilog -noattr $OUT/lane.v
" > /dev/null
grep -E "Number of cells|Chip area" "$OUT/yosys.log" | tail -2

echo "timing at a period of $PERIOD ns"
LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
cat > "$OUT/timing.tcl" <<TCL
read_lef $LEF/sg13g2_tech.lef
read_lef $LEF/sg13g2_stdcell.lef
read_liberty $LIB
read_verilog $OUT/lane.v
link_design lane
create_clock -name core_clk -period $PERIOD [get_ports clk]
set_max_fanout 16 [current_design]
repair_design
report_design_area
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3 -fields {net fanout}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 40 -endpoint_path_count 1
report_worst_slack -max -digits 3
exit
TCL
openroad -no_splash -threads 4 "$OUT/timing.tcl" > "$OUT/timing.log" 2>&1
grep -E "Design area|slack|data arrival|Inserted" "$OUT/timing.log" | tail -5
