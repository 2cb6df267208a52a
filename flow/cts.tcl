# Clock tree stage

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_stage $build_dir/6_stitch.odb slow
read_mode_sdc func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set core_root [$block findNet core_clk_core]
set clock_mux [$block findInst u_core.u_sample_clock_mux.u_cell]
if {$core_root eq "NULL" || $clock_mux eq "NULL"} {
    stage_error "no core_clk_core net or sample clock mux"
}

# Take the SRAM clocks and the test clock mux off the core tree
# Both are hung on the built tree at a chosen depth, the SRAMs ahead of the leaves and the mux so that the sample tree matches the core tree in test mode.
set early_loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $core_root} {
            stage_error "[$inst getName]/$pin is not on core_clk_core"
        }
        $iterm disconnect
        lappend pins $iterm
    }
    lappend early_loads [list [$inst getName] $pins]
}
set mux_core_input [$clock_mux findITerm A1]
$mux_core_input disconnect

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so clusters hold at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the core registers
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
set core_pins {}
set sample_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ni $scan_masters} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    switch [get_property [lindex $clocks 0] full_name] {
        core_clk { lappend core_pins $pin }
        sample_clk { lappend sample_pins $pin }
    }
}
set core_latency [mean_arrival $core_pins]
puts [format "Tree: core_clk mean latency %.3f ns over %d registers" $core_latency [llength $core_pins]]

# Find the nearest tree net that arrives early enough for a target
proc tap_net {target x y} {
    set block [ord::get_db_block]
    set best {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clock_tap_* [$net getName]]} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match {*\\*} [$inst getName]]} continue
        if {[llength [$net getITerms]] > 8} continue
        set pin [get_pins [$inst getName]/X]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} continue
        if {[get_property $pin arrival_max_rise] > $target - $::clock_tap_reserve} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { stage_error "no tree net arrives by [expr {$target - $::clock_tap_reserve}] ns" }
    return [lindex $best 1]
}

# Hang a load on the tree through its own buffer
proc hang_load {name iterms} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tap_buffer] clock_tap_$name]
    set net [odb::dbNet_create $block clock_tap_${name}_x]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set pin_box [[lindex $iterms 0] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Put a delay cell ahead of a tap buffer
proc add_delay {buffer master} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set name "[$buffer getName]_delay[incr ::delay_count]"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_x]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm X] connect $net
    $input connect $net
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}
set delay_count 0

proc load_arrival {buffer} {
    set load [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"]
    return [get_property [lindex $load 0] arrival_max_rise]
}

# Clock the SRAMs early
# The read path's clock-to-output binds, so each macro takes its clock ahead of the registers by the plan's lead.
set taps {}
set sram_target [expr {$core_latency - $sram_clock_lead}]
foreach entry $early_loads {
    lassign $entry name iterms
    set label [regsub -all {[^A-Za-z0-9]+} [regsub {^u_core\.u_banks\.} $name {}] _]
    lappend taps [list $name [hang_load $label $iterms] $sram_target]
}

# Balance the sample tree in test mode
# In test mode the mux passes core_clk, and the sample registers must see it when the core registers do, so the mux input is taken from the core tree where its arrival plus the sample tree's depth meets the core latency.
set sample_depth [expr {[mean_arrival $sample_pins] - [get_property [get_pins u_core.u_sample_clock_mux.u_cell/A0] arrival_max_rise]}]
set mux_target [expr {$core_latency - $sample_depth}]
puts [format "Tree: sample tree depth %.3f ns, test mux input due at %.3f ns" $sample_depth $mux_target]
lappend taps [list u_core.u_sample_clock_mux.u_cell [hang_load sample_test_mux [list $mux_core_input]] $mux_target]

# Pick the taps
# Each load is taken from the nearest tree net that leaves room for its wire and buffer, then delay cells are added ahead of the buffer until it arrives within the tolerance.
foreach entry $taps {
    lassign $entry name buffer target
    lassign [$buffer getLocation] x y
    [$buffer findITerm A] connect [tap_net $target $x $y]
}
for {set round 1} {$round <= $clock_tap_rounds} {incr round} {
    estimate_parasitics -placement
    set late 0
    set early 0
    foreach entry $taps {
        lassign $entry name buffer target
        set error [expr {[load_arrival $buffer] - $target}]
        if {$error > $clock_tap_tolerance} { incr late }
        if {$error < -$clock_tap_tolerance} {
            incr early
            add_delay $buffer [expr {$error < -$clock_delay_step ? $clock_delay_cell : $clock_tap_buffer}]
        }
    }
    puts "Tree: tap round $round, $early early and $late late"
    if {!$early} break
}
estimate_parasitics -placement
foreach entry $taps {
    lassign $entry name buffer target
    puts [format "Tree: %s clock at %.3f ns for %.3f ns" $name [load_arrival $buffer] $target]
}

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees
report_clock_latency -clock core_clk
report_clock_latency -clock sample_clk
report_clock_latency -clock jtag_tck

check_supplies
report_clock_skew
write_db $build_dir/7_cts.odb
