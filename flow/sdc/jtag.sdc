# TAP port

# JTAG budgets count from the falling edge of jtag_tck. IEEE 1149.1 launches TDO on the falling edge, and the tester drives TMS and TDI from it.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -max 20.0 $jtag_inputs
set_input_delay -clock jtag_tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -clock_fall -max 25.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# TAP to core crossing
# The MBIST start toggle and the status bits cross in two-stage synchronizers, and the status bits are quasi-static while the TAP reads them. Bound each to one core cycle and leave hold out.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
