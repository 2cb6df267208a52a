# Unit timing at the slow corner

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load the slow corner libraries and the mapped unit
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/$top.v
link_design $top

# Clocks of the unit
create_clock -name core_clk -period 8.68 [get_ports $::env(CORE_CLOCK)]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::env(SAMPLE_CLOCK)]} {
    create_clock -name sample_clk -period 52.08 [get_ports $::env(SAMPLE_CLOCK)]
    set_clock_groups -asynchronous -group core_clk -group sample_clk
}

# Neighbouring units launch and capture in registers, so give each side of a unit boundary 2.5 ns
set clock_names [list $::env(CORE_CLOCK)]
if {[info exists ::env(SAMPLE_CLOCK)]} {
    lappend clock_names $::env(SAMPLE_CLOCK)
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
        lappend data_inputs $port
    }
}
set_input_delay 2.5 -clock core_clk $data_inputs
set_output_delay 2.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 $data_inputs

# Sample port pins arrive 23 ns after their clock edge at the pads
if {[info exists ::env(SAMPLE_CLOCK)]} {
    set_input_delay 23.0 -clock sample_clk [get_ports {sample_i* sample_q* sample_tag* sample_valid sample_slot}]
}
set_load 0.02 [all_outputs]

# Reset and scan enable are quasi-static inside a unit
foreach name {rst_n sample_rst_n scan_enable} {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
        set_false_path -from $port
    }
}

# Buffer the wide fanout nets as the flow will, without placement
set_max_fanout 16 [current_design]
buffer_ports -inputs -outputs
repair_design

# Report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/$top.timing.rpt
if {[llength [get_pins -quiet -hierarchical */A_DOUT*]] > 0} {
    report_checks -path_delay max -group_path_count 5 -through [get_pins -hierarchical */A_DOUT*] >> $out/$top.timing.rpt
}
report_checks -path_delay min -group_path_count 3 >> $out/$top.timing.rpt
report_worst_slack -max
puts "worst register to register path"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end
report_worst_slack -min
report_tns
