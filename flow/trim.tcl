# Final trim on the routed database: gate sizing with the extracted wires, and the last electrical margins
#
# The touch-up's repair sessions see the nets they change as placement estimates, and its hold and antenna rounds
# come after its electrical edits. On its layout a few paths and pins are left just over their limits (record of
# the touch-up): a buffer of the fanout split that routed to 265 fF behind a buf_2 on 255 fF, a bank write
# register that drives its SRAM data pin and a hold buffer there, and a net that case analysis holds constant in
# func, which the touch-up's rule left alone. This stage works on that layout with its extraction:
#
# size  (one session a mode, func then mbist) Each endpoint under the target slack is taken in turn, worst first.
#       The combinational cells and buffers of its path, the slowest stage first, are tried at each larger drive
#       of the same function. A change is kept when the endpoint gains and the design's worst slack and slew
#       violation count do not get worse; otherwise it is undone. The nets keep their extracted wires, so each
#       trial is judged on the routed load. Registers, clock cells, hold delay cells and macros keep their size.
#       Buffers are not taken out: a merged net can only be judged on a placement estimate, and on the first
#       run of this stage such trials gained 0.08 ns on the estimate and lost it once routed (record of the
#       post-route trim).
# edit  SRAM inputs over 85% of their limit get a buffer on the pin alone, as in the touch-up; standard-cell nets
#       over 90% of the slew limit, constant nets too, get a strong buffer beside the driver. The resized and
#       new cells are legalized with the others locked. The nets of new, resized and moved cells lose their
#       wires, and of a cell that only had pins reconnected, such as a macro with a new pin buffer, only the
#       nets of those pins do: taking every net of such a macro rerouted 188 to 348 nets for one pin, and moved
#       untouched paths by up to 0.16 ns (record of the post-route trim).
#
# Routing, antenna repair and the reports follow in the ECO's steps. No hold repair runs after the edits: a
# buffer ahead of an SRAM pin only adds delay, and sizing acts on paths that have no hold concern at their
# length; the reports at every corner show hold.

set ::env(ECO_STEP) none
set ::env(CORNER) slow
source flow/eco.tcl

# The database edit procedures of the touch-up, read from its script without running it
set handle [open flow/touchup.tcl]
set command ""
foreach line [split [read $handle] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s+(add_buffer|toward|legalize_buffers|buffer_pins)\s} $command]} {
            eval $command
        }
        set command ""
    }
}
close $handle
foreach name {add_buffer toward legalize_buffers} {
    if {[info procs $name] eq ""} {
        stage_error "procedure $name not found in flow/touchup.tcl"
    }
}

set trim_step $::env(TRIM_STEP)
set state_file $build_dir/9_trim_before.tcl
set target_slack 0.08
set time_limit 1500

read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc $::env(MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer

# Cells of the same function at a larger drive, smallest first
proc larger_sizes {cell} {
    set name [get_property $cell ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
        return {}
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set other [get_name $lib_cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $other -> other_size] && $other_size > $size && ![get_property $lib_cell dont_use]} {
            dict set sizes $other_size $other
        }
    }
    return [lmap size [lsort -integer [dict keys $sizes]] { dict get $sizes $size }]
}

# Cells that may be sized: combinational cells and buffers of the data path
proc sizable {cell} {
    set name [get_property $cell ref_name]
    if {[regexp {dfr|dll|lgcp|dlygate|antenna|tie|IOPad|fill|decap} $name]} {
        return 0
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Nets whose pins changed since the cell states were taken
# Every net of a new, removed, resized or moved cell; of a cell that only had pins reconnected, the nets of those
# pins, old and new. The pins of an unchanged master come in the same order, so they are compared one by one.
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

if {$trim_step eq "size"} {
    if {![file exists $state_file]} {
        set handle [open $state_file w]
        puts $handle [list set ::trim_before [cell_states]]
        close $handle
    }
    load_parasitics slow
    report_figures "trim before sizing ($::env(MODE))"
    set started [clock seconds]
    set kept 0
    set tried 0
    set done {}
    while {[clock seconds] - $started < $time_limit} {
        # The worst endpoint under the target that has not been taken yet
        set path_end ""
        foreach candidate [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target_slack -sort_by_slack] {
            set endpoint [get_full_name [get_property $candidate endpoint]]
            if {![dict exists $done $endpoint]} {
                set path_end $candidate
                break
            }
        }
        if {$path_end eq ""} break
        dict set done $endpoint 1
        set endpoint_pin [get_pins $endpoint]
        set slack [get_property $path_end slack]

        # The path's cells, the slowest stage first
        set stages {}
        set pins [lreverse [[$path_end path] pins]]
        for {set i 1} {$i < [llength $pins]} {incr i} {
            set pin [lindex $pins $i]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![sizable $cell]} continue
            set input [lindex $pins [expr {$i - 1}]]
            set next [expr {$i + 1 < [llength $pins] ? [lindex $pins [expr {$i + 1}]] : ""}]
            set delay [expr {$next eq "" ? 0 : abs([get_property $next arrival_max_rise] - [get_property $input arrival_max_rise])}]
            lappend stages [list $delay $cell]
        }
        set before_slack $slack
        foreach entry [lsort -real -decreasing -index 0 $stages] {
            set cell [lindex $entry 1]
            set original [get_property $cell ref_name]
            set best $original
            set best_slack $slack
            set worst [sta::worst_slack -max]
            set slews [sta::max_slew_violation_count]
            foreach size [larger_sizes $cell] {
                replace_cell $cell $size
                incr tried
                set trial [get_property $endpoint_pin slack_max]
                if {$trial > $best_slack + 0.002 && [sta::worst_slack -max] >= min($worst, $trial) - 1e-4 \
                        && [sta::max_slew_violation_count] <= $slews} {
                    set best $size
                    set best_slack $trial
                }
            }
            replace_cell $cell $best
            if {$best ne $original} {
                puts [format "Size: %s %s to %s, %s %.3f to %.3f ns" [get_full_name $cell] $original $best $endpoint $slack $best_slack]
                set slack $best_slack
                incr kept
            }
            if {$slack >= $target_slack} break
        }
        puts [format "Size: endpoint %s from %.3f to %.3f ns" $endpoint $before_slack $slack]
    }
    if {[clock seconds] - $started >= $time_limit} {
        puts "Size: stopped at the time limit of $time_limit s"
    }
    puts "Size: $kept cells resized in $tried trials, [dict size $done] endpoints taken"
    report_figures "trim after sizing ($::env(MODE))"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

if {$trim_step eq "edit"} {
    if {![file exists $state_file]} {
        stage_error "no cell states of the touch-up's layout ($state_file)"
    }
    source $state_file
    set before $::trim_before
    remove_fillers
    load_parasitics slow
    report_figures "trim before the edits"

    # SRAM inputs over 85% of the tightest input limit
    set macro_slew_limit 0.5952
    set macro_slew_margin 0.85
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
            if {$slew > $macro_slew_margin * $macro_slew_limit} {
                lappend macro_pins [list $iterm $name $slew]
            }
        }
    }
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
        add_buffer trim_pin_$buffered sg13g2_buf_4 [$iterm getNet] [list $iterm] {*}[toward $px $py $dx $dy [expr {$macro_halo + 10.0}]]
        puts [format "Macro input: %s at %.3f ns, buffered beside the pin" $name $slew]
        incr buffered
    }
    puts "Macro inputs: $buffered pins buffered, $unslewed pins without a slew (held constant)"

    # Standard-cell nets over 90% of the slew limit, or over their capacitance limit, constant nets included
    # A net that case analysis holds constant in func still switches in the other modes, where sign-off judges its
    # slew too.
    estimate_nets [changed_pin_nets $before]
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
        add_buffer trim_detour_$detours sg13g2_buf_8 $dbnet $loads [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
        puts "Detour: $name buffered beside its driver"
        incr detours
    }
    puts "Detours: $detours nets buffered beside their drivers"

    # Legalize the resized and new cells, and take the wires off their nets
    legalize_buffers $before
    set changed [changed_pin_nets $before]
    set rerouted 0
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    estimate_nets $changed
    set resized 0
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "Trim: $resized cells resized, $added added, $rerouted nets to reroute"
    report_figures "trim after the edits"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}
