#!/usr/bin/env bash
# Synthesize one unit alone, buffer it and time it at the slow corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:-output_unit}
out=$root/build/output/timing/$top
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"
export TMPDIR=/tmp

echo "synthesizing $top"
cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $liberty
read_slang -I $root/rtl $root/rtl/lipari_pkg.sv $root/rtl/demapper.sv $root/rtl/word_packer.sv $root/rtl/output_unit.sv $root/rtl/clock_gate.sv $root/rtl/lane_queue.sv $root/rtl/scheduler.sv --top $top
hierarchy -top $top
synth -top $top -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty -D 8680
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $liberty
write_verilog -noattr $out/netlist.v
YOSYS
yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
grep -E "Number of cells|Chip area" "$out/synth.log" | tail -2

echo "timing $top"
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
cat > "$out/sta.tcl" <<STA
read_lef $stdcell/sg13g2_tech.lef
read_lef $stdcell/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $out/netlist.v
link_design $top
create_clock -name core_clk -period 8.68 [get_ports clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock core_clk [all_outputs]
set_load 0.02 [all_outputs]
set_input_transition 0.2 [all_inputs]
set_max_fanout 8 [current_design]
report_wns -digits 3
repair_design
report_checks -path_delay max -fields {net fanout} -digits 3
report_wns -digits 3
report_tns -digits 3
report_design_area
STA
openroad -threads 4 -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
grep -E "^(wns|tns)|slack|Design area|Inserted" "$out/sta.log"
