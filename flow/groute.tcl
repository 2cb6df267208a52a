# Global route stage

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_stage $build_dir/7_hold.odb slow
read_mode_sdc func
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the SRAM pins from antenna charge
# The macros' LEF has no antenna values, so check_antennas passes nets across their edge that the GDS breaks. A diode goes beside each macro input and beside each gate that a macro output drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {iterm} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "sram_diode_[incr diodes]"]
    [$diode findITerm A] connect [$iterm getNet]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            add_diode $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { add_diode $load }
            }
        }
    }
}
puts "Antenna: $diodes diodes at the SRAM edges"
global_connect
detailed_placement
check_placement -verbose

# Repair the nets that the diodes load
# Each diode adds input capacitance to a net that placement repair had sized without it, and the SRAM inputs allow only 1 ns of slew.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

# Repair antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/8_groute_antennas.rpt
global_connect

estimate_parasitics -global_routing
check_supplies
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/8_groute_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build_dir/8_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/8_groute_drv.rpt
write_guides $build_dir/8_groute.guide
write_db $build_dir/8_groute.odb
