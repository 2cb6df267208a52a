# Asynchronous resets

# rst_n and jtag_trst_n have no clock outside the chip. Bound their trees to one core cycle so that they are buffered and timed, and leave removal out because both are released through synchronizers or while the clock is idle.
set reset_inputs [get_ports {rst_n jtag_trst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
