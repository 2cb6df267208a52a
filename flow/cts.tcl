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

# Take the soft-bit registers off the core tree
# The port registers and the soft_clk toggle register get a sub-tree of their own, so that the data pads and the soft_clk pad see one clock. On the core tree they sat on the ungated branches, about 0.8 ns ahead of the core registers' mean.
set soft_ports [get_ports {soft_clk soft_data[*] soft_tag[*] soft_valid soft_last}]
set soft_iterms {}
foreach cell [get_fanin -to $soft_ports -startpoints_only -only_cells] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {[$iterm getNet] ne $core_root} {
        stage_error "[get_full_name $cell]/CLK is not on core_clk_core"
    }
    $iterm disconnect
    lappend soft_iterms $iterm
}
if {[llength $soft_iterms] != [llength $soft_ports]} {
    stage_error "[llength $soft_iterms] registers drive the [llength $soft_ports] soft-bit ports"
}

# Centre of a pin in database units
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each clock gate among its registers
# Synthesis leaves a gate next to its enable logic, and some gates serve registers spread over a millimetre, so their sub-trees grow deep. Sinks that lie apart are split along their longer side until each group spans at most the set distance, each further group gets a copy of the gate, and every gate stands at the centre of its group.
proc split_sinks {sinks} {
    set xs [lmap item $sinks { lindex $item 1 }]
    set ys [lmap item $sinks { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $::clock_gate_span || [llength $sinks] < 2 * $::clock_gate_min_sinks} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

set dbu_um [expr {double($dbu)}]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gate_count 0
set clone_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_center $iterm] x y
        lappend sinks [list $iterm [expr {round($x / $dbu_um)}] [expr {round($y / $dbu_um)}]]
    }
    if {![llength $sinks]} continue
    set part 0
    foreach group [split_sinks $sinks] {
        set gate $inst
        if {$part} {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_part$part"]
            foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$output getName]_part$part"]
            $net setSigType [$output getSigType]
            [$gate findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        $gate setLocation [expr {round($dbu * [tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round($dbu * [tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $gate setPlacementStatus PLACED
        incr part
    }
    incr gate_count
}
puts "Tree: $gate_count clock gates placed among their registers, $clone_count copies added"

# Build the trees
# The kit's fanout limit of 8 binds clock nets too, so clusters hold at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# True for a cell of the tree itself: buffer, delay cell, clock gate or mux
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Split the tree nets whose far sinks see too much slew
# Sinks of a gated clock can lie far apart, so the tree builder leaves some of them on its branch buffers with up to 1.3 mm of wire. Each far group of sinks, and each sink that is still slow, gets a buffer of its own at its centre. Buffers and clock gates stay on their net, so that no branch gains a stage, and tap nets are left alone because their arrival is tuned.
proc split_slow_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {round($::clock_leaf_radius * $dbu)}]
    set far_limit [expr {round($::clock_leaf_far * $dbu)}]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^clock_(tap|leaf)_} [$net getName]]} continue
        set driver NULL
        set slow 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal] || [drives_clock [$iterm getInst]]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set over [expr {$pin ne "" && [get_property $pin slew_max] > $::clock_slew_limit}]
            if {$over} { set slow 1 }
            lappend loads [list $iterm $over]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
        lassign [pin_center $driver] dx dy
        set far {}
        foreach load $loads {
            lassign $load iterm over
            lassign [pin_center $iterm] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $radius || $over} { lappend far [list $distance $x $y $iterm] }
            if {$distance > $far_limit} { set slow 1 }
        }
        if {!$slow || ![llength $far]} continue
        set far [lsort -integer -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] distance sx sy
            set ranked [lsort -integer -index 0 [lmap entry $far { list [expr {abs([lindex $entry 1] - $sx) + abs([lindex $entry 2] - $sy)}] $entry }]]
            set group {}
            set rest {}
            foreach item $ranked {
                lassign $item distance entry
                if {$distance <= $radius && [llength $group] < $::cts_cluster_size} {
                    lappend group [lindex $entry 3]
                } else {
                    lappend rest $entry
                }
            }
            set far [lsort -integer -decreasing -index 0 $rest]
            set name clock_leaf_[incr ::leaf_count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_buffer] $name]
            set leaf [odb::dbNet_create $block ${name}_x]
            $leaf setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            set xs [lmap iterm $group { lindex [pin_center $iterm] 0 }]
            set ys [lmap iterm $group { lindex [pin_center $iterm] 1 }]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
        }
        incr split
    }
    return $split
}
set leaf_count 0
puts "Tree: [split_slow_nets] nets split for slew"
estimate_parasitics -placement
sta::delays_invalid

# Balance the gated branches
# The tree builder treats each clock gate as one sink of the tree above it, so the registers behind a gate arrive later than the ungated ones by the gate and its own sub-tree. Each tree cell gets delay ahead of its input until the latest register below it meets the target, walking down from the root, so that the delay sits as high in the tree as it can. Taps are tuned later and are left out.
proc tree_node {inst} {
    set children {}
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set child [$load getInst]
            if {[string match clock_tap_* [$child getName]]} continue
            if {[drives_clock $child]} {
                lappend children $child
            } elseif {[[$child getMaster] getType] eq "CORE" && ![[$child getMaster] isBlock]} {
                lappend sinks [get_pins "[$child getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    return [list $children $sinks]
}

proc latest_below {inst} {
    lassign [tree_node $inst] children sinks
    set latest [expr {[llength $sinks] ? [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]] : -1e9}]
    set ::latest($inst) $latest
    foreach child $children { set latest [expr {max($latest, [latest_below $child])}] }
    set ::latest($inst) $latest
    return $latest
}

proc insert_ahead {inst master} {
    set block [ord::get_db_block]
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
    }
    set name clock_balance_[incr ::balance_count]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_x]
    $net setSigType CLOCK
    set source [$input getNet]
    $input disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $input connect $net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

proc balance_below {inst target added} {
    lassign [tree_node $inst] children sinks
    foreach child $children {
        set room [expr {$target - $::latest($child) - $added}]
        set step 0.0
        while {$room - $step > $::clock_delay_step} {
            insert_ahead $child $::clock_delay_cell
            set step [expr {$step + $::clock_delay_step}]
        }
        if {$room - $step > $::clock_balance_tolerance + 0.5 * $::clock_buffer_step} {
            insert_ahead $child $::clock_tap_buffer
            set step [expr {$step + $::clock_buffer_step}]
        }
        balance_below $child $target [expr {$added + $step}]
    }
}

set core_roots {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [drives_clock [$iterm getInst]]} { lappend core_roots [$iterm getInst] }
}
proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter is_clock] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

proc balance_tree {roots} {
    set arrivals [register_arrivals]
    set target [lindex $arrivals [expr {int($::clock_balance_quantile * ([llength $arrivals] - 1))}]]
    set ::balance_target $target
    for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
        set before $::balance_count
        foreach root $roots {
            latest_below $root
            balance_below $root $target 0.0
        }
        estimate_parasitics -placement
        sta::delays_invalid
        set arrivals [register_arrivals]
        puts [format "Tree: balance round %d, target %.3f ns, registers %.3f to %.3f ns, %d cells added" $round $target [lindex $arrivals 0] [lindex $arrivals end] [expr {$::balance_count - $before}]]
        if {$::balance_count == $before} break
    }
}
set balance_count 0
balance_tree $core_roots

# A buffer on a tree net for some of its sinks, at their centre
proc hang_lift {net iterms} {
    set block [ord::get_db_block]
    set name clock_lift_[incr ::lift_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tap_buffer] $name]
    set output [odb::dbNet_create $block ${name}_x]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms { $iterm connect $output }
    set xs [lmap iterm $iterms { lindex [pin_center $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_center $iterm] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Put a delay cell ahead of a tap or lift buffer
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

# Lift the early registers of a leaf
# Balancing adds delay only ahead of a tree cell, so a register that shares its leaf net with late ones stays early (the core skew of the third pass, 0.479 ns, came from a few such registers). The registers that arrive well ahead of the target move to a buffer of their own on the same net, with delay cells ahead of it for the rest of the shortfall.
proc lift_early_sinks {} {
    set block [ord::get_db_block]
    set floor [expr {$::balance_target - $::clock_lift_margin}]
    set lifted 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clock_tap_* [$net getName]]} continue
        set early {}
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[drives_clock $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival < $floor} {
                lappend early $iterm
                lappend arrivals $arrival
            }
        }
        if {![llength $early]} continue
        set shortfall [expr {$::balance_target - $::clock_balance_tolerance - [tcl::mathfunc::max {*}$arrivals] - $::clock_buffer_step}]
        foreach iterm $early { $iterm disconnect }
        set buffer [hang_lift $net $early]
        set added 0.0
        while {$shortfall - $added > $::clock_delay_step} {
            add_delay $buffer $::clock_delay_cell
            set added [expr {$added + $::clock_delay_step}]
        }
        incr lifted [llength $early]
        incr buffers
    }
    estimate_parasitics -placement
    sta::delays_invalid
    set arrivals [register_arrivals]
    puts [format "Tree: %d early registers lifted behind %d buffers, registers %.3f to %.3f ns" $lifted $buffers [lindex $arrivals 0] [lindex $arrivals end]]
}

set lift_count 0
set delay_count 0
lift_early_sinks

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

# Hang loads on the tree through their own buffer, placed at their centre
proc hang_load {name iterms {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} { set master $::clock_tap_buffer }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_tap_$name]
    set net [odb::dbNet_create $block clock_tap_${name}_x]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set xs [lmap iterm $iterms { lindex [pin_center $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_center $iterm] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Shorten the delay ahead of a tap buffer by one step
# The last delay cell becomes a buffer, or a buffer in the delay chain is taken out.
proc shorten_delay {buffer} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set delay [$driver getInst]
    if {![string match "[$buffer getName]_delay*" [$delay getName]]} { return 0 }
    if {[[$delay getMaster] getName] eq $::clock_delay_cell} {
        $delay swapMaster [[ord::get_db] findMaster $::clock_tap_buffer]
        return 1
    }
    set tap [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $tap
    return 1
}

# Mean arrival at the sinks of a tap's last buffers
proc load_arrival {ends} {
    set arrivals {}
    foreach buffer $ends {
        foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock the SRAMs early
# The read path's clock-to-output binds, so each macro takes its clock ahead of the registers by the plan's lead.
set taps {}
set sram_target [expr {$core_latency - $sram_clock_lead}]
foreach entry $early_loads {
    lassign $entry name iterms
    set label [regsub -all {[^A-Za-z0-9]+} [regsub {^u_core\.u_banks\.} $name {}] _]
    set buffer [hang_load $label $iterms]
    lappend taps [list $name $buffer [expr {-$sram_clock_lead}] $sram_target [list $buffer]]
}

# Balance the sample tree in test mode
# In test mode the mux passes core_clk, and the sample registers must see it when the core registers do, so the mux input is taken from the core tree where its arrival plus the sample tree's depth meets the core latency.
set sample_depth [expr {[mean_arrival $sample_pins] - [get_property [get_pins u_core.u_sample_clock_mux.u_cell/A0] arrival_max_rise]}]
set mux_target [expr {$core_latency - $sample_depth}]
puts [format "Tree: sample tree depth %.3f ns, test mux input due at %.3f ns" $sample_depth $mux_target]
set buffer [hang_load sample_test_mux [list $mux_core_input]]
lappend taps [list u_core.u_sample_clock_mux.u_cell $buffer [expr {-$sample_depth}] $mux_target [list $buffer]]

# Clock the soft-bit registers at the core mean
# The registers stand in a column beside the east pads, so they are cut by height into leaves of at most eight, and one driver feeds the leaves. The driver's tap leaves room for the leaf stage as well. The target is the mean as measured in each round, because the taps load the tree and move it.
set soft_order [lsort -integer -index 0 [lmap iterm $soft_iterms { list [lindex [pin_center $iterm] 1] $iterm }]]
set soft_count [llength $soft_order]
set soft_leaves {}
set soft_leaf_count [expr {($soft_count + $cts_cluster_size - 1) / $cts_cluster_size}]
for {set leaf 0} {$leaf < $soft_leaf_count} {incr leaf} {
    set group [lrange $soft_order [expr {$leaf * $soft_count / $soft_leaf_count}] [expr {($leaf + 1) * $soft_count / $soft_leaf_count - 1}]]
    lappend soft_leaves [hang_load soft_leaf_$leaf [lmap entry $group { lindex $entry 1 }] $clock_leaf_buffer]
}
set buffer [hang_load soft_bits [lmap leaf $soft_leaves { $leaf findITerm A }] $clock_leaf_buffer]
lappend taps [list soft_bits $buffer 0.0 [expr {$core_latency - $clock_tap_reserve}] $soft_leaves]

# Pick the taps
# Each load is taken from the nearest tree net that leaves room for its wire and buffer, then delay cells are added ahead of the buffer until it arrives within the tolerance. Delays are timed afresh in each round, because the incremental update after these edits left the soft-bit registers' arrival unchanged.
foreach entry $taps {
    lassign $entry name buffer target reach
    lassign [$buffer getLocation] x y
    [$buffer findITerm A] connect [tap_net $reach $x $y]
}
proc tune_taps {} {
    for {set round 1} {$round <= $::clock_tap_rounds} {incr round} {
        estimate_parasitics -placement
        set split [split_slow_nets]
        if {$split} { estimate_parasitics -placement }
        sta::delays_invalid
        set late 0
        set shortened 0
        set early 0
        set mean_latency [mean_arrival $::core_pins]
        set errors {}
        foreach entry $::taps {
            lassign $entry name buffer offset reach ends
            lappend errors [expr {[load_arrival $ends] - $mean_latency - $offset}]
        }
        foreach entry $::taps error $errors {
            set buffer [lindex $entry 1]
            if {$error > $::clock_tap_tolerance} {
                incr late
                incr shortened [shorten_delay $buffer]
            }
            if {$error < -$::clock_tap_tolerance} {
                incr early
                add_delay $buffer [expr {$error < -$::clock_delay_step ? $::clock_delay_cell : $::clock_tap_buffer}]
            }
        }
        puts [format "Tree: tap round %d, %d early and %d late, %d nets split for slew, mean latency %.3f ns" $round $early $late $split $mean_latency]
        if {!$early && !$shortened} break
    }
    estimate_parasitics -placement
    sta::delays_invalid
    set mean_latency [mean_arrival $::core_pins]
    foreach entry $::taps {
        lassign $entry name buffer offset reach ends
        puts [format "Tree: %s clock at %.3f ns for %.3f ns" $name [load_arrival $ends] [expr {$mean_latency + $offset}]]
    }
}
tune_taps

# Legalize the tree and balance it again
# The taps load the tree nets that they hang on, and legalizing moves the new cells, so the branches are balanced once more and the few cells added are legalized.
global_connect
detailed_placement
estimate_parasitics -placement
sta::delays_invalid
balance_tree $core_roots
lift_early_sinks
tune_taps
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
