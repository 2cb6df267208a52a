# Timing repair stage, one mode and one corner a run

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

set mode $::env(MODE)
set check $::env(CHECK)
read_stage $build_dir/$::env(INPUT_ODB) $::env(CORNER)
read_mode_sdc $mode
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constrained $mode
report_worst_slack -$check -digits 3

# Repair
# Setup is repaired at the slow corner and hold at the fast one. Buffers of earlier runs stay, because each run sees one mode alone.
if {$check eq "max"} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 200
} else {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_worst_slack -$check -digits 3
report_tns -$check -digits 3
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/7_${mode}_$check.rpt
report_checks -path_delay $check -group_path_count 2 -fields {slew cap fanout} -digits 3 > $build_dir/7_${mode}_${check}_paths.rpt
write_db $build_dir/$::env(OUTPUT_ODB)
