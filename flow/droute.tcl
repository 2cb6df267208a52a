# Detailed route stage

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_stage $build_dir/8_groute.odb slow
read_mode_sdc func
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
if {![grt::have_routes]} {
    stage_error "8_groute.odb has no global routes"
}

# Fill the rows
# Plain fill cells go in before routing, so the router sees their pins and rails. Decap cells are left out because they break M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
set route_options [list -output_drc $build_dir/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_options

# Repair antennas left after routing
# Each repair needs room for its diodes, so the fill is taken out and put back around it.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build_dir/9_route_antennas.rpt]
    puts "Antenna: round $round, $violations nets in violation"
    if {!$violations} break
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
}

check_supplies
if {![design_is_routed]} {
    stage_error "nets left unrouted"
}
write_db $build_dir/9_route.odb
