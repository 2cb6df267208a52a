# Rebuffer chain removal on a routed database, one session of the touch-up stage

source flow/post_route.tcl

# Read the database with its extraction, in func at slow
read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
set_dont_use [get_lib_cells {*/sg13g2_sdfrbp*_2 */sg13g2_dfrbp*_2}]
remove_fillers
set before [cell_states]
load_parasitics slow
report_figures "unchain before"

# Rebuffers that drive, or are driven by, another rebuffer alone
# The post-route setup repair strings single-load buffers in series on a failing path, about 0.1 ns each: the
# ECO stage of the repaired RTL's run left 399 of them in chains, up to 27 long on lane 0's phase loop, where
# the worst path went through 10 and missed setup at slow by 0.970 ns. The tree stage removes such chains after its own repair
# (flow/repair.tcl); the ECO's repair sessions keep them, so the touch-up removes them here.
proc chained_rebuffers {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    return [dict keys $chained]
}

# Remove the chains and repair the paths again without new buffers
# remove_buffers strips every buffer of the design when its list is empty or names nothing, so the list is
# checked against the cells that it matched before the call. The second round takes any chain that the first
# round's repair leaves.
for {set round 1} {$round <= 2} {incr round} {
    set names [chained_rebuffers]
    puts "Unchain: round $round, [llength $names] rebuffers in chains"
    if {![llength $names]} break
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        stage_error "unchain: [llength $names] chained rebuffers named, [llength $cells] cells found"
    }
    remove_buffers {*}$cells
    estimate_nets [changed_cell_nets $before]
    report_figures "unchain round $round removed"
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering -max_passes 100
    legalize $before
    report_figures "unchain round $round repaired"
}

# Take the wires off every net of a changed cell, as the touch-up's repair sessions do
set rerouted [unroute_nets [changed_cell_nets $before]]
lassign [count_changed_cells $before] added resized
set removed [expr {[dict size $before] - [llength [[ord::get_db_block] getInsts]] + $added}]
puts "Unchain cells: $removed removed, $resized resized, $rerouted nets to reroute"
check_supplies
report_figures "unchain after"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
