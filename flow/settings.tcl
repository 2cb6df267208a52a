# Lipari-DEMOD flow settings

# Core
set core_utilization 0.53
set repair_allowance 0.055
set core_outline {2508.48 2109.24}
set keepout_fraction 0.2

# Pad ring
set pad_length 180.0
set pad_width 80.0
set pad_min_gap 1.0
set seal_offset 70.0
set bondpad_size 70.0
set ring_gap 120.0

# Power grid
set grid_ring_width 10.0
# Ring spacing on TopMetal1 and TopMetal2: the 10 um rings are wide lines, beside which TopMetal2 keeps 5.0 um over runs
# above 50 um (TM2.bR)
set grid_ring_spacing {4.0 5.0}
set grid_ring_offset 8.0
set pad_strap_width 28.0
set pad_strap_min_width 8.0
set pad_strap_space 5.0
set pad_rail_inset 7.5
set pad_vdd_rail {141.5 156.5}
set pad_vss_rail {160.0 178.0}

# Macros
set sram_bank RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_pilot RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_clock_pins {A_CLK A_BIST_CLK}
set macro_halo 40.0
set macro_well_gap 1.8
set channel_cell_rows 4
set channel_nets 150
set channel_layers {Metal3 Metal5}
set channel_track_use 0.7

# Routing
set signal_bottom_layer Metal1
set signal_top_layer TopMetal1
set power_only_layers {TopMetal2}

# Scan
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set clock_gate_master sg13g2_slgcp_1

# Placement
set place_density 0.6
