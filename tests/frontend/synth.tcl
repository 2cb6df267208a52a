# Front end synthesis for the timing check

yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(OUT)

read_liberty -lib $liberty
read_slang rtl/lipari_pkg.sv rtl/clock_gate.sv rtl/cordic.sv rtl/detector.sv rtl/estimator.sv rtl/front_end.sv --top front_end
hierarchy -top front_end
synth -top front_end -flatten

# Map to the slow-corner cells
dfflibmap -liberty $liberty
abc -D 7400 -liberty $liberty
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $out/cells.txt stat -liberty $liberty
write_verilog -noattr $out/front_end.v
