# Scan test clocks and interfaces

# Core clock at the scan rate
# In test mode the clock mux feeds the sample tree from core_clk, so core_clk clocks every scan cell.
create_clock -name core_clk -period 40.0 [get_ports core_clk]


# Forwarded soft-bit clock
# The toggle register is an ordinary scan cell in test mode, so soft_clk changes at most once a core_clk cycle. It is declared at the scan clock's own period, the fastest it can run.
create_generated_clock -name soft_clk -source [get_ports core_clk] -divide_by 1 [get_ports soft_clk]

# Test clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# Static test mode
# test_mode is held high for the whole of a scan test.
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/board.sdc

# Scan inputs and enable
set scan_inputs [get_ports {sample_i[*] sample_q[*] sample_tag[*] sample_valid sample_slot}]
set_input_delay -clock core_clk -max 16.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# Scan outputs
set scan_outputs [get_ports {soft_data[*] soft_tag[*] soft_valid soft_last}]
set_output_delay -clock core_clk -max 20.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

source flow/sdc/jtag.sdc
source flow/sdc/resets.sdc
