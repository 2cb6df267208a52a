# Post-route repair stage

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

set step $::env(ECO_STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
set started [clock seconds]

proc log_time {label} {
    puts [format "ECO time: %s at %d s" $label [expr {[clock seconds] - $::started}]]
}

# Signal nets that have pins to join and no wire
proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend open $net
        }
    }
    return $open
}

# Extract the routed nets
# The rule file is nominal, so the slow corner takes its capacitance at 1.12 and the fast one at 0.88. Extraction rewrites the wires in an order that the detailed router rejects (DRT-1010), so a session that extracts never writes the database.
proc extract_corner {corner} {
    global platform build_dir
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build_dir/9_eco_$corner.spef
    puts "Parasitics: extracted at $corner, capacitance x$scale"
}

# Read the extracted nets and estimate the rest from placement
# A net changed since the extraction has lost its wire, so it takes a placement estimate in place of its stale SPEF entry, and the SPEF reader's warnings on those nets are left out.
proc load_parasitics {corner} {
    global build_dir
    estimate_parasitics -placement
    suppress_message STA 1651
    read_spef $build_dir/9_eco_$corner.spef
    unsuppress_message STA 1651
    set open [open_nets]
    estimate_nets $open
    puts "Parasitics: [llength $open] unrouted nets estimated"
}

# Print slack and electrical figures
proc report_figures {label} {
    foreach check {max min} name {setup hold} {
        puts [format "ECO %s: %s WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $label $name \
            [sta::worst_slack -$check] [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
    }
    # Count fanout misses from the report, because max_fanout_violation_count crashes in this build
    tee -variable fanout -quiet { report_check_types -max_fanout -violators }
    puts [format "ECO %s: %d slew, %d capacitance, %d fanout violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [regexp -all {VIOLATED} $fanout]]
}

# Buffer the nets that route around a macro
# repair_design plans on a Steiner estimate, which misses the detour, so a net that still breaks its slew or capacitance limit gets a strong buffer beside its driver. Pads, clock nets and nets held constant are left alone.
proc buffer_detours {} {
    tee -variable report -quiet { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    set block [ord::get_db_block]
    set buffers 0
    set index 0
    dict for {name net} $nets {
        set driver [lindex [sta::net_driver_pins $net] 0]
        if {$driver eq "" || [sta::pin_sim_logic_value $driver] ne "X"} continue
        set cell [get_cells -quiet -of_objects $driver]
        if {$cell eq "" || [string match sg13g2_IOPad* [get_property $cell ref_name]]} continue
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        while {[$block findInst eco_detour_$index] ne "NULL"} {
            incr index
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location -buffer_name eco_detour_$index -net_name eco_detour_net_$index
        incr buffers
    }
    puts "Detours: $buffers nets buffered beside their drivers"
}

# Master, place and nets of every instance
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] $state
    }
    return $states
}

# Nets on every new, resized, moved or reconnected cell
proc changed_nets {before} {
    set nets {}
    dict for {name state} [cell_states] {
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq $state} continue
            foreach net [lrange [dict get $before $name] 4 end] {
                dict set nets $net 1
            }
        }
        foreach net [lrange $state 4 end] {
            dict set nets $net 1
        }
    }
    set block [ord::get_db_block]
    set changed {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            lappend changed $net
        }
    }
    return $changed
}

# Estimate nets from placement
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
}

# Legalize the new and resized cells alone
# Unchanged cells are locked, so that their wires stay valid, and go back to PLACED afterwards.
proc legalize {before} {
    set block [ord::get_db_block]
    set locked {}
    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dict set movable $name [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Report the cells that moved furthest
    set moves {}
    dict for {name location} $movable {
        lassign $location x0 y0
        lassign [[$block findInst $name] getLocation] x1 y1
        lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}] $name]
    }
    foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 2] {
        puts [format "Legalization: %s moved %.1f um" [lindex $move 1] [lindex $move 0]]
    }
    global_connect

    # Estimate the changed nets again
    estimate_nets [changed_nets $before]
}

if {$step eq "repair"} {
    set check $::env(CHECK)
    read_stage $build_dir/$::env(INPUT_ODB) $corner
    read_mode_sdc $mode
    set block [ord::get_db_block]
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
    set changed [changed_nets $before]
    set rerouted 0
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    estimate_nets $changed
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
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
    set block [ord::get_db_block]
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
