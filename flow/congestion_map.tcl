# Congestion map

source flow/setup.tcl
source flow/settings_route.tcl

# Route the placed design again
# The router's heat map is filled only in a session that routes and runs with the GUI, so this stage repeats the global route of 8_groute.odb under an offscreen GUI.
read_db $build_dir/8_groute.odb
set_routing_layers -signal $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# Dump the map
gui::dump_heatmap Routing $build_dir/8_groute_congestion.csv
puts "congestion_map: written $build_dir/8_groute_congestion.csv"
exit
