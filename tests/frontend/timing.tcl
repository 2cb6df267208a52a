# Register-to-register timing of the front end, slow corner

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(OUT)/front_end.v
link_design front_end

create_clock -name core_clk -period 7.4 [get_ports clk]

# Report before and after fanout buffering, as placement would add it
report_wns
set_max_fanout 16 [current_design]
repair_design

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min -digits 3
report_wns
report_tns
report_design_area
