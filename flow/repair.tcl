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
    # Slew and capacitance first
    # The gate copies of the tree stage join their enable nets, so one small gate can drive enables 1.7 mm apart (5.3 ns of slew on the slot queue's gates in the third pass).
    repair_design
    global_connect
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 200
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Take out chains of rebuffers
    # Repair can string dozens of buffers in series on a side path, which legalization then spreads out, so a lane loop path went from +3.1 ns to -1.1 ns. Chains longer than a few buffers are removed and the paths are repaired again without new buffers.
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
        foreach iterm [$input getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match rebuffer* [$driver getName]]} {
                dict set chained [$inst getName] 1
                dict set chained [$driver getName] 1
            }
        }
    }
    puts "Repair: [dict size $chained] rebuffers in chains"
    if {[dict size $chained] > $rebuffer_chain_limit} {
        remove_buffers {*}[lmap name [dict keys $chained] { get_cells [string map {\\ {}} $name] }]
        estimate_parasitics -placement
        report_worst_slack -max -digits 3
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering -max_passes 100
    }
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
