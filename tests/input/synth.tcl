# Unit synthesis for timing
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read the cell and macro libraries as black boxes
read_liberty -lib $cells
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Elaborate the unit
read_slang --top $top {*}$::env(SOURCES)
hierarchy -top $top

# Map to the slow corner cells
synth -top $top -flatten
dfflibmap -liberty $cells
abc -liberty $cells -D 8680
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -ports

tee -o $out/$top.stat stat -liberty $cells
write_verilog -noattr $out/$top.v
