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
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]

# Delay the listed leaf clock nets
# Each entry names a leaf clock net, the delay cell put at its driver's input and its reason, and is judged on
# the extracted wires at slow; hold at fast is repaired and read in the antenna stage and at sign-off. The
# delay cell stands beside the leaf driver and drives that input alone, so the leaf's loads keep the driver's
# slew. Its net takes the class and non-default rule of the driver's input net.
#
# The reasons below read the touch-up's report at slow and the trial of these entries on the touch-up's database
# (record of the repair run). The paths that the entries mend run 8 to 8.4 ns through lane 0's phase loop and
# FIR or a bank collar's address counter, with their gates sized, and launch and capture differ by the 5% OCV
# on clock paths of 4 ns more than by skew. A leaf named twice takes both cells in series. In the trial setup
# at slow went from -0.407 ns on 16 endpoints to +0.025 ns, and the scan input of raw_i[11], whose chain
# neighbour is not delayed, missed hold at slow by 0.096 ns, for the antenna stage's hold repair.
#
# clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 (sg13g2_dlygate4sd2_1 and sg13g2_buf_1, 0.496 ns)
#   Lane 0's raw_i[14] misses setup by 0.407 ns and raw_i[13] by 0.032 ns. The leaf clocks raw_i[11] to [14],
#   error_i[7] and rounding[17]; the paths that they launch keep 0.664 ns of setup at least, and their data
#   inputs 0.406 ns of hold at slow.
# clknet_1_1__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part12 (sg13g2_dlygate4sd1_1, 0.318 ns)
#   Lane 0's error_i[11] misses setup by 0.238 ns. The leaf clocks error_i[3], [6], [8], [10] and [11] and
#   error_q[10], whose launched paths keep 0.752 ns of setup at least.
# clknet_leaf_58_core_clk_core_regs (sg13g2_dlygate4sd1_1 and sg13g2_buf_1, 0.234 ns)
#   Bank 2's write_address[2] misses setup by 0.220 ns. The leaf clocks eight address and port registers of the
#   collars of banks 2 and 4, which launch paths with 5.356 ns of setup at least and have 0.477 ns of hold at
#   slow.
# clknet_leaf_56_core_clk_core_regs (sg13g2_dlygate4sd1_1, 0.233 ns)
#   Bank 4's write_address[2] misses setup by 0.031 ns, and by 0.11 ns once the leaf above is delayed alone. The
#   leaf clocks eight registers of the same collars, with 5.646 ns of setup at least on their launched paths and
#   0.528 ns of hold at slow.
# clknet_2_0__leaf, clknet_2_1__leaf and clknet_2_3__leaf of u_core.g_lane[0].u_lane.pipeline_clk_part16
# (sg13g2_buf_1 each, 0.207 to 0.209 ns)
#   Lane 0's phase_error[0] to [11] miss setup by 0.020 to 0.056 ns. The three leaves also clock phase_base[7]
#   to [10] and phase[7], [9] and [10]; the paths that the 19 registers launch keep 0.297 ns of setup at least,
#   and their inputs 0.341 ns of hold at slow.
# clknet_2_3__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 (sg13g2_buf_1, 0.207 ns)
#   Lane 0's error_i[9] misses setup by 0.013 ns, and by 0.021 ns once the phase loop's other leaves are
#   delayed. The leaf clocks error_i[5] and [9] and raw_i[5] to [8], with 1.182 ns of setup at least on their
#   launched paths and 0.512 ns of hold at slow.
# clknet_2_0__leaf, clknet_2_1__leaf and clknet_2_2__leaf of u_core.g_lane[0].u_lane.pipeline_clk_part10
# (sg13g2_buf_1 each, 0.200 to 0.208 ns)
#   Lane 0's FIR partial_i[19] misses setup by 0.018 ns, and partial_i[17], [18] and [21] come within 0.03 ns.
#   The three leaves clock partial_i and accumulator_i registers of the FIR, whose launched paths keep 1.697 ns
#   of setup at least and whose inputs have 0.478 ns of hold at slow.
set clock_delays {
    {clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 sg13g2_dlygate4sd2_1}
    {clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 sg13g2_buf_1}
    {clknet_1_1__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part12 sg13g2_dlygate4sd1_1}
    {clknet_leaf_58_core_clk_core_regs sg13g2_dlygate4sd1_1}
    {clknet_leaf_58_core_clk_core_regs sg13g2_buf_1}
    {clknet_leaf_56_core_clk_core_regs sg13g2_dlygate4sd1_1}
    {clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part16 sg13g2_buf_1}
    {clknet_2_1__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part16 sg13g2_buf_1}
    {clknet_2_3__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part16 sg13g2_buf_1}
    {clknet_2_3__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part13 sg13g2_buf_1}
    {clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part10 sg13g2_buf_1}
    {clknet_2_1__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part10 sg13g2_buf_1}
    {clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part10 sg13g2_buf_1}
}
set block [ord::get_db_block]
set index 0
foreach entry $clock_delays {
    lassign $entry name master
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1 || [[sta::sta_to_db_net $sta_net] getSigType] ne "CLOCK"} {
        stage_error "useful skew: no clock net $name"
    }
    set driver [sta::sta_to_db_pin [lindex [sta::net_driver_pins $sta_net] 0]]
    set leaf_driver [$driver getInst]
    set input [$leaf_driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        stage_error "useful skew: the driver of $name is no buffer"
    }
    set upstream [$input getNet]
    set pins [get_pins -of_objects $sta_net -filter "direction==input"]
    set early [get_property [lindex $pins 0] arrival_max_rise]
    lassign [$leaf_driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set cell [add_buffer skew_delay_$index $master $upstream [list $input] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set delayed [[$cell findITerm X] getNet]
    $delayed setSigType CLOCK
    if {[$upstream getNonDefaultRule] ne "NULL"} {
        $delayed setNonDefaultRule [$upstream getNonDefaultRule]
    }
    estimate_nets [list $upstream $delayed]
    puts [format "Useful skew: %s, driver %s behind %s (%s), %d clock pins from %.3f to %.3f ns" $name \
        [$leaf_driver getName] [$cell getName] $master [llength $pins] $early [get_property [lindex $pins 0] arrival_max_rise]]
    incr index
}
legalize_buffers $before

# Stop if setup, slew or capacitance got worse at slow
# A delayed leaf takes hold margin from its registers' inputs by design, and the antenna stage repairs hold in
# every mode and corner; hold is reported here and not judged.
if {[sta::worst_slack -max] < $setup \
        || [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
    report_figures "useful skew after"
    stage_error "useful skew: setup, slew or capacitance got worse"
}

# Take the wires off the nets whose pins changed
# Only the leaf nets and the new nets change, unless a delay cell found no room and moved its neighbours.
set rerouted [unroute_nets [changed_pin_nets $before]]
puts "Useful skew: $rerouted nets to reroute"
report_figures "useful skew after"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
