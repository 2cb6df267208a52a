# Post-route repair stage

source flow/post_route.tcl

set step $::env(ECO_STEP)
set mode $::env(MODE)
set corner $::env(CORNER)

if {$step eq "repair"} {
    set check $::env(CHECK)
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $route_bottom_layer-$route_top_layer

    # Keep the registers at their size
    # A resized register moves its clock pin, and the clock nets keep the wires that the tree was judged with.
    set_dont_use [get_lib_cells {*/sg13g2_sdfrbp*_2 */sg13g2_dfrbp*_2}]

    # Take out the fill so that new and resized cells find room
    # This comes ahead of the parasitics, because the resizer refuses to start while the removed cells' nets wait for an estimate.
    remove_fillers
    set before [cell_states]

    load_parasitics $corner
    log_time "parasitics"
    report_figures "before ($mode, $corner)"

    # Repair slew, capacitance and fanout
    # Buffers that land over a macro move up to 200 um in legalization, so timing repair starts from legal places.
    if {$check eq "max"} {
        repair_design
        legalize $before
        buffer_detours
        legalize $before
        log_time "repair_design"
    }

    # Repair timing, and once more for what legalization undid
    for {set round 1} {$round <= 2} {incr round} {
        if {$check eq "max"} {
            repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 200
        } else {
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        }
        legalize $before
        log_time "repair_timing round $round"
        if {[sta::worst_slack -$check] >= 0} break
    }

    # Take the wires off every net whose pins changed or moved
    # The ECO and the touch-up take every net of a changed cell, as their layouts were built. The antenna stage
    # takes only the nets of the changed pins (ECO_NETS=pins), so that a hold buffer at an SRAM pin does not
    # reroute the whole macro.
    if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) eq "pins"} {
        set rerouted [unroute_nets [changed_pin_nets $before]]
    } else {
        set rerouted [unroute_nets [changed_cell_nets $before]]
    }
    lassign [count_changed_cells $before] added resized
    puts "ECO cells: $added added, $resized resized, $rerouted nets to reroute"

    check_supplies
    report_figures "after ($mode, $corner)"
    report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/9_eco_${mode}_${corner}_$check.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_eco_${mode}_${corner}_drv.rpt
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

if {$step eq "route"} {
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # Route the changed nets around the wires that stay
    # The repair sessions took the wires off every net whose pins changed. Incremental global routing only sees nets that change while it runs, so the router is given exactly the nets without a wire, and the other nets keep their guides.
    set open [open_nets]
    puts "Route: [llength $open] nets to reroute"
    if {![llength $open]} {
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        write_db $build_dir/$::env(OUTPUT_ODB)
        log_time "done"
        exit
    }
    foreach net $open {
        grt::add_net_to_route $net
    }
    global_route -congestion_report_file $build_dir/9_eco_congestion.rpt -verbose
    log_time "global_route"

    # Fill the rows
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Route
    set route_options [list -output_drc $build_dir/9_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_iterations]
    detailed_route {*}$route_options
    log_time "detailed_route"

    check_supplies
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

# Repair antennas in a session of its own
# The global router keeps the route step's net list, and repair_antennas crashes on it in the same session.
if {$step eq "antenna"} {
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    set route_options [list -output_drc $build_dir/9_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_iterations]

    # Repair antennas left after routing
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $build_dir/9_eco_antennas.rpt]
        puts "Antenna: round $round, $violations nets in violation"
        if {!$violations} break
        remove_fillers
        repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_options
        log_time "antenna round $round"
    }

    set drc [open $build_dir/9_eco_drc.rpt]
    puts "Route: [regexp -all -line {^violation type} [read $drc]] DRC violations left"
    close $drc
    check_supplies
    if {![design_is_routed]} {
        stage_error "nets left unrouted"
    }
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

if {$step eq "report"} {
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    extract_corner $corner
    load_parasitics $corner
    report_figures "final ($mode, $corner)"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/9_eco_final_${mode}_${corner}_max.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/9_eco_final_${mode}_${corner}_min.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_eco_final_${mode}_${corner}_drv.rpt
    log_time "done"
}

if {$step eq "extract"} {
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    extract_corner $corner
    log_time "done"
}
