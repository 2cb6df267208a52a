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

# Repair, with the nets that every mode holds constant included
# A_BIST_EN is bist_mode and not test_mode: each mode's constraints make it a constant, so repair would skip it, although it switches when a BIST run starts and ends (4.1 ns of slew at the bank macros at global route in the third pass). Repair runs with those constants lifted, then the mode's constants are set again.
set bist_mode_pins [get_pins -hierarchical {*u_mbist_sequencer.bist_mode*/Q}]
if {![llength $bist_mode_pins]} { error "groute: the BIST mode register is not found" }
proc repair_design_all_modes {} {
    global bist_mode_pins
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis $bist_mode_pins
    repair_design
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 $bist_mode_pins
}

# Repair the nets that the diodes load
# Each diode adds input capacitance to a net that placement repair had sized without it, and the SRAM inputs allow only 1 ns of slew.
estimate_parasitics -placement
repair_design_all_modes
global_connect
detailed_placement
check_placement -verbose

# Route
global_route -congestion_iterations 100 -congestion_report_file $build_dir/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

# Repair with the global route's parasitics
# The nets that cross the macro rows detour round them, so placement estimates miss their load: a collar register's input net read 0.40 pF and 1.96 ns of slew at global route in the third pass. Slew and capacitance are repaired first, then setup, and the moved cells' nets are routed again.
repair_design_all_modes
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_wns -digits 3
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes $groute_repair_passes
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_groute_congestion_repair.rpt
check_placement -verbose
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
