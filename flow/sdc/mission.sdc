# Full-rate clocks and interfaces

# Core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]

# Forwarded soft-bit clock
# The toggle register on core_clk drives the port, so the clock is generated on the port itself.
create_generated_clock -name soft_clk -source [get_ports core_clk] -divide_by 2 [get_ports soft_clk]

# Sample clock
create_clock -name sample_clk -period 52.08 [get_ports sample_clk]

# Test clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# Static test mode
# test_mode is held low for the whole of mission operation.
set_case_analysis 0 [get_ports test_mode]

# Sample clock mux
# Case analysis on the select leaves the mux's core_clk arc live in the timer, so cut that arc while the mux is held on sample_clk.
set_disable_timing -from A1 -to X [get_cells -hierarchical *u_sample_clock_mux.u_cell]

source flow/sdc/board.sdc

# Sample port
set sample_inputs [get_ports {sample_i[*] sample_q[*] sample_tag[*] sample_valid sample_slot}]
set_input_delay -clock sample_clk -max 23.0 $sample_inputs
set_input_delay -clock sample_clk -min 0.0 $sample_inputs

# Soft-bit port
set soft_outputs [get_ports {soft_data[*] soft_tag[*] soft_valid soft_last}]
set_output_delay -clock soft_clk -max 7.0 $soft_outputs
set_output_delay -clock soft_clk -min 0.0 $soft_outputs

# Soft-bit port phase
# The port registers load only on the core_clk edge where the toggle register takes soft_clk low, so a word is launched half a soft_clk period after the rising edge before it. Move the hold check back one core_clk period to that edge. The bench's soft-port monitor fails on any output change within a core_clk period of a soft_clk rising edge.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $soft_outputs

source flow/sdc/jtag.sdc

# Sample to core crossing
# FIFO Gray pointers and the sample-domain reset cross in two-stage synchronizers. Bound them to one core cycle so that a pointer never skips a code, and leave hold out because the synchronizer resolves it.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

source flow/sdc/resets.sdc

# BIST mode register
# The sequencer's BIST mode register drives every macro's A_BIST_EN, so the functional and MBIST modes hold its output by case analysis.
set bist_mode [get_pins -hierarchical {*u_mbist_sequencer.bist_mode*/Q}]
