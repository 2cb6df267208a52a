# Deliberate clock skew stage

source flow/post_route.tcl

read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc $::env(MODE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
remove_fillers
load_parasitics slow
report_figures "useful skew before"
set before [cell_states]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]

# Swap the masters of the listed clock cells
# Each entry names a clock tree cell, the master it takes and the reason, and is judged on the extracted wires at slow; hold at fast is read in the stage's reports and at sign-off.
#
# clkbuf_2_1__f_u_core.g_lane[0].u_lane.pipeline_clk_part9 (sg13g2_buf_16 to sg13g2_buf_2)
#   Reason: the sign-off slack report of the trim run (record of the post-route trim): lane 0's FIR path
#   operand_second[17] to partial_q[21] misses setup at slow by 0.014 ns. Its 54 gates are at their largest
#   drive that gains, and launch and capture arrive at the same nominal time. This leaf clocks partial_q[17],
#   [18], [19] and [21], partial_i[4] and accumulator_i[1], all in lane 0's FIR, 11 um below its driver. The
#   smaller buffer delays the six registers by 0.029 ns at slow: partial_q[21] goes to +0.03 ns, the paths that
#   the six launch keep at least +0.58 ns of setup and hold at their inputs at least +0.73 ns at slow, and the
#   design's worst hold at fast stays +0.032 ns. The clock pins' slew rises from 0.033 to 0.101 ns at slow.
set useful_skew {
    {clkbuf_2_1__f_u_core.g_lane[0].u_lane.pipeline_clk_part9 sg13g2_buf_2}
}
foreach entry $useful_skew {
    lassign $entry name master
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        stage_error "useful skew: no cell $name"
    }
    set original [get_property $cell ref_name]
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]
    set early [get_property [lindex $pins 0] arrival_max_rise]
    replace_cell $cell $master
    puts [format "Useful skew: %s %s to %s, %d clock pins from %.3f to %.3f ns" $name $original $master \
        [llength $pins] $early [get_property [lindex $pins 0] arrival_max_rise]]
}

# Stop if setup, hold, slew or capacitance got worse at slow
if {[sta::worst_slack -max] < $setup || [sta::worst_slack -min] < $hold \
        || [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
    report_figures "useful skew after"
    stage_error "useful skew: setup, hold, slew or capacitance got worse"
}

# Legalize the swapped cells with the others locked, and take the wires off their nets
# A swapped cell keeps its place, since a smaller master always fits, so only the two nets on its pins are rerouted.
legalize $before
set rerouted [unroute_nets [changed_pin_nets $before]]
puts "Useful skew: $rerouted nets to reroute"
report_figures "useful skew after"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
