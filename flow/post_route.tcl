# Post-route procedures

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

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

# Estimate nets from placement
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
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

# Signal nets of a list of names
proc named_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets on every new, resized, moved or reconnected cell
# Kept whole-cell, because the ECO and touch-up layouts depend on it.
proc changed_cell_nets {before} {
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
    return [named_nets [dict keys $nets]]
}

# Nets whose pins changed since the cell states were taken
# Every net of a new, removed, resized or moved cell; of a cell that only had pins reconnected, the nets of those pins, old and new. The pins of an unchanged master come in the same order, so they are compared one by one.
proc changed_pin_nets {before} {
    set nets {}
    set now [cell_states]
    dict for {name state} $now {
        if {![dict exists $before $name]} {
            foreach net [lrange $state 4 end] { dict set nets $net 1 }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lrange $old 0 3] ne [lrange $state 0 3] || [llength $old] != [llength $state]} {
            foreach net [concat [lrange $old 4 end] [lrange $state 4 end]] { dict set nets $net 1 }
            continue
        }
        foreach old_net [lrange $old 4 end] net [lrange $state 4 end] {
            if {$old_net ne $net} {
                dict set nets $old_net 1
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $now $name]} {
            foreach net [lrange $state 4 end] { dict set nets $net 1 }
        }
    }
    return [named_nets [dict keys $nets]]
}

# Take the wires off a list of nets and estimate them
proc unroute_nets {nets} {
    set unrouted 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    estimate_nets $nets
    return $unrouted
}

# Count the added and the resized cells
proc count_changed_cells {before} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    return [list $added $resized]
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
    estimate_nets [changed_cell_nets $before]
}

# Legalize, and free the neighbours of a new buffer that finds no room
# The unchanged cells are locked, and the register channels by the macros are full, so a buffer there can find no site. The standard cells around it, 10, 25 and then 50 um out, are then left free to move, and their nets are rerouted with the changed ones.
proc legalize_buffers {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set free $before
    foreach radius {10 25 50 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { dict set locked [$inst getName] 1 }
        }
        if {![catch {tee -variable log [list legalize $free]} error]} {
            return
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $locked [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
        set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log]
        if {![llength $failed] || !$radius} {
            stage_error "legalization failed: $error"
        }
        set boxes {}
        foreach {line name} $failed {
            lassign [[$block findInst $name] getLocation] x y
            lappend boxes [list [expr {$x - $radius * $dbu}] [expr {$y - $radius * $dbu}] [expr {$x + $radius * $dbu}] [expr {$y + $radius * $dbu}]]
        }
        set freed 0
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [dict exists $free [$inst getName]]} {
                    dict unset free [$inst getName]
                    incr freed
                    break
                }
            }
        }
        puts "Legalization: [expr {[llength $failed] / 2}] cells found no room, $freed neighbours within $radius um set free"
    }
}

# A buffer on a net for some of its loads, by database edits
proc add_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_x]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A point on the way from a pin to its driver, a given distance from the pin and at most half way
proc toward {px py dx dy distance} {
    set length [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$length <= 0} {
        return [list $px $py]
    }
    set f [expr {min($distance / $length, 0.5)}]
    return [list [expr {$px + $f * ($dx - $px)}] [expr {$py + $f * ($dy - $py)}]]
}

# Buffer the SRAM inputs over a share of their slew limit
# Each pin gets a buffer of its own, on that pin alone, a halo and 10 um toward its driver. The long wire and its diodes then load the buffer's input, whose limit is the standard cells' 2.51 ns. Returns the pins buffered and the pins without a slew, which case analysis holds constant.
proc buffer_macro_inputs {prefix margin} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the pins over the tightest input limit of the views, at slow
    set slew_limit 0.5952
    set macro_pins {}
    set unslewed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
                incr unslewed
                continue
            }
            if {$slew > $margin * $slew_limit} {
                lappend macro_pins [list $iterm $name $slew]
            }
        }
    }

    # Buffer each pin toward its driver
    set buffered 0
    foreach entry $macro_pins {
        lassign $entry iterm name slew
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set dx $px
        set dy $py
        foreach it [[$iterm getNet] getITerms] {
            if {[$it isOutputSignal]} {
                set driver_box [$it getBBox]
                set dx [expr {[$driver_box xMin] / double($dbu)}]
                set dy [expr {[$driver_box yMin] / double($dbu)}]
            }
        }
        add_buffer ${prefix}_pin_$buffered sg13g2_buf_4 [$iterm getNet] [list $iterm] {*}[toward $px $py $dx $dy [expr {$macro_halo + 10.0}]]
        puts [format "Macro input: %s at %.3f ns, buffered beside the pin" $name $slew]
        incr buffered
    }
    return [list $buffered $unslewed]
}

# Buffer the standard-cell nets over 90% of the slew limit or over their capacitance limit
# The design's slew limit is set to 90% of the library's, 2.26 ns. Each net gets a strong buffer beside its driver, which takes every load of the net. Pads, macro pins, clock nets and, with constant_nets set to skip, the nets that case analysis holds constant are left alone.
proc buffer_slow_nets {prefix constant_nets} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_max_transition [expr {0.9 * 2.5074}] [current_design]
    tee -variable report -quiet { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    set detours 0
    dict for {name net} $nets {
        set driver [lindex [sta::net_driver_pins $net] 0]
        if {$driver eq ""} continue
        if {$constant_nets eq "skip" && [sta::pin_sim_logic_value $driver] ne "X"} continue
        set cell [get_cells -quiet -of_objects $driver]
        if {$cell eq "" || [string match sg13g2_IOPad* [get_property $cell ref_name]]} continue
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set dbnet [sta::sta_to_db_net $net]
        if {[$dbnet getSigType] eq "CLOCK"} continue
        set driver_iterm [sta::sta_to_db_pin $driver]
        set loads {}
        foreach iterm [$dbnet getITerms] {
            if {$iterm ne $driver_iterm && [$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[$dbnet getBTermCount] || ![llength $loads]} continue
        set box [$driver_iterm getBBox]
        add_buffer ${prefix}_detour_$detours sg13g2_buf_8 $dbnet $loads [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
        puts "Detour: $name buffered beside its driver"
        incr detours
    }
    puts "Detours: $detours nets buffered beside their drivers"
}
