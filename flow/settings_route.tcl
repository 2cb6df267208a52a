# Lipari-DEMOD clock tree and routing settings

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_lead 0.8
set clock_tap_buffer sg13g2_buf_4
set clock_tap_reserve 0.5
set clock_tap_rounds 12
set clock_tap_tolerance 0.08
set clock_delay_cell sg13g2_dlygate4sd1_1
set clock_delay_step 0.22
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_radius 80
# A sink this far from its driver is split off even when its estimate passes, because its routed wire can detour round the macro rows.
set clock_leaf_far 200
# Clock pins are held to 100 ps at the slow corner with placement estimates, because routed clock wires read about a fifth slower and sign-off allows 150 ps at typical.
set clock_slew_limit 0.10
set clock_gate_span 400
set clock_gate_min_sinks 8
set clock_balance_quantile 0.99
set clock_balance_tolerance 0.06
set clock_buffer_step 0.12
set clock_balance_rounds 6
# Registers that arrive this far ahead of the balance target are lifted behind a buffer of their own
set clock_lift_margin 0.20
# The core registers' skew target at the slow corner is derived in the specification (Clock trees).
set core_skew_target 0.40

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
set hold_buffer_percent 10
set rebuffer_chain_limit 0
# Setup repair passes at global route, where each pass is slow
set groute_repair_passes 50

# Routing
# Metal1 carries the cells' pins and rails, so routes start on Metal2 and reach Metal1 only at pins.
# TopMetal1 is left to the grid's straps, because signal wires there met the macro grid's straps and vias over the banks and the router did not clear them in 15 passes. Metal4 and Metal5 had 7% use at global route.
set route_bottom_layer Metal2
set route_top_layer Metal5
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations 20
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
