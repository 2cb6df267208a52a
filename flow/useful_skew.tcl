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
# The reasons below read the touch-up's report at slow and scripts/skew_probe.tcl on the touch-up's database with
# its extraction (record of the repair run, third run). The paths that the entries mend end on the write address
# registers of the bank collars and on lane 0's FIR partial sums. In the trial of these entries on that database
# the cells delayed their leaves by 0.272 ns (sg13g2_dlygate4sd2_1), 0.239 to 0.309 ns (sg13g2_dlygate4sd1_1) and
# 0.204 ns (sg13g2_buf_1), and setup at slow went from -0.266 ns on 9 endpoints to +0.035 ns, with hold at slow
# unchanged at +0.046 ns.
#
# clknet_leaf_95_core_clk_core_regs (sg13g2_dlygate4sd2_1)
#   Bank 5's write_address[2] misses setup by 0.266 ns. The leaf clocks 7 registers of the collars, whose
#   launched paths keep 6.075 ns of setup at least and whose inputs have 0.523 ns of hold at slow.
# clknet_leaf_54_core_clk_core_regs (sg13g2_dlygate4sd1_1)
#   Bank 2's write_address[0] misses setup by 0.181 ns. The leaf clocks 8 collar registers, with 5.974 ns of
#   setup at least on their launched paths and 0.543 ns of hold at slow.
# clknet_leaf_94_core_clk_core_regs (sg13g2_dlygate4sd1_1)
#   Bank 3's write_address[2] misses setup by 0.129 ns. The leaf clocks 8 collar registers, with 5.888 ns of
#   setup at least on their launched paths and 0.558 ns of hold at slow.
# clknet_leaf_93_core_clk_core_regs (sg13g2_dlygate4sd1_1)
#   Bank 3's write_address[3] misses setup by 0.105 ns. The leaf clocks 8 collar registers, with 5.923 ns of
#   setup at least on their launched paths and 0.540 ns of hold at slow.
# clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part11 (sg13g2_dlygate4sd1_1)
#   Lane 0's FIR partial_i[19] misses setup by 0.131 ns, partial_i[21] by 0.062 ns and partial_i[17] by
#   0.012 ns, the worst path in mbist too. The leaf clocks 7 FIR registers, whose launched paths keep 2.174 ns
#   of setup at least and whose inputs have 0.429 ns of hold at slow.
# clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part11 (sg13g2_dlygate4sd1_1)
#   Lane 0's FIR partial_i[18] misses setup by 0.116 ns. The leaf clocks 6 FIR registers, with 2.483 ns of setup
#   at least on their launched paths and 0.494 ns of hold at slow.
# clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part9 (sg13g2_buf_1)
#   Lane 0's FIR partial_q[18] misses setup by 0.015 ns. The leaf clocks 7 FIR registers, with 0.443 ns of setup
#   at least on their launched paths and 0.446 ns of hold at slow.
set clock_delays {
    {clknet_leaf_95_core_clk_core_regs sg13g2_dlygate4sd2_1}
    {clknet_leaf_54_core_clk_core_regs sg13g2_dlygate4sd1_1}
    {clknet_leaf_94_core_clk_core_regs sg13g2_dlygate4sd1_1}
    {clknet_leaf_93_core_clk_core_regs sg13g2_dlygate4sd1_1}
    {clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part11 sg13g2_dlygate4sd1_1}
    {clknet_2_2__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part11 sg13g2_dlygate4sd1_1}
    {clknet_2_0__leaf_u_core.g_lane[0].u_lane.pipeline_clk_part9 sg13g2_buf_1}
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
