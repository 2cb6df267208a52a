# Post-route trim stage

source flow/post_route.tcl

read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc $::env(MODE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
set trim_step $::env(TRIM_STEP)
set state_file $build_dir/9_trim_before.tcl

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

# Size the gates on the paths under the target slack, one mode a session
# Each endpoint under the target is taken in turn, worst first, and the combinational cells and buffers of its path, the slowest stage first, are tried at each larger drive of the same function. A change is kept when the endpoint gains and the design's worst slack and slew violation count do not get worse. The nets keep their extracted wires, so each trial is judged on the routed load.
# Buffers are not taken out: a merged net can only be judged on a placement estimate, and on the first run of this stage such trials gained 0.08 ns on the estimate and lost it once routed (record of the post-route trim).
if {$trim_step eq "size"} {
    set target_slack 0.08
    set time_limit 1500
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

# Legalize, and take out the new SRAM pin buffers when their rows have no room
# The register channels by the macros are full, and the first pass's pin buffers take what room is left there. Where a new pin buffer finds no site even with the neighbours within 50 um set free, the buffers of the pins that are within the views' limit unbuffered (0.5952 ns, as in buffer_macro_inputs) are taken out, each pin goes back to its routed net, the cells that the failed rounds moved go back to their places, and the rest is legalized again: such a pin is over this stage's margin of 85%, not over its limit. A pin over the limit keeps its buffer, and the stage stops if that still finds no room.
proc legalize_pin_buffers {before macro_slews} {
    rename stage_error stage_error_exit
    proc stage_error {message} { error $message }
    set failed [catch {legalize_buffers $before} error]
    rename stage_error {}
    rename stage_error_exit stage_error
    if {!$failed} return
    puts "Legalization: $error"
    set block [ord::get_db_block]
    set dropped 0
    foreach inst [$block getInsts] {
        if {![string match trim_pin_* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            stage_error "[$inst getName] drives [llength $loads] pins, not one SRAM pin"
        }
        set pin [lindex $loads 0]
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {![dict exists $macro_slews $name]} {
            stage_error "no slew recorded for $name, the pin of [$inst getName]"
        }
        set slew [dict get $macro_slews $name]
        if {$slew > 0.5952} continue
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        puts [format "Macro input: %s at %.3f ns, left on its routed net (no room for its buffer)" $name $slew]
        incr dropped
    }
    if {!$dropped} {
        stage_error "legalization failed with no pin buffer to take out: $error"
    }
    puts "Macro inputs: $dropped pin buffers taken out"

    # Put the unchanged cells that the failed rounds moved back where they were, since the next round locks them (orientation first, which moves the origin)
    set restored 0
    dict for {name state} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $state 0]} continue
        lassign [lrange $state 1 3] x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
    }
    puts "Legalization: $restored cells moved back to their places"
    legalize_buffers $before
}

# Buffer the SRAM inputs and slow nets, then legalize and unroute the changes
# No hold repair follows: a buffer ahead of an SRAM pin only adds delay, and sizing acts on paths that have no hold concern at their length; the reports at every corner show hold.
if {$trim_step eq "edit"} {
    if {![file exists $state_file]} {
        stage_error "no cell states of the touch-up's layout ($state_file)"
    }
    source $state_file
    set before $::trim_before
    remove_fillers
    load_parasitics slow
    report_figures "trim before the edits"

    # Buffer the SRAM inputs over 85% of their slew limit
    lassign [tee -variable macro_log [list buffer_macro_inputs trim 0.85]] buffered unslewed
    puts "Macro inputs: $buffered pins buffered, $unslewed pins without a slew (held constant)"
    set macro_slews {}
    foreach {line name slew} [regexp -all -inline -line {^Macro input: (\S+) at (\S+) ns} $macro_log] {
        dict set macro_slews $name $slew
    }

    # Buffer the standard-cell nets over their slew or capacitance limit, constant nets included
    # A net that case analysis holds constant in func still switches in the other modes, where sign-off judges its slew too.
    estimate_nets [changed_pin_nets $before]
    buffer_slow_nets trim include

    # Legalize the resized and new cells, and take the wires off their nets
    # A cell that only had pins reconnected, such as a macro with a new pin buffer, gives up only those pins' nets: taking every net of such a macro rerouted 188 to 348 nets for one pin and moved untouched paths by up to 0.16 ns (record of the post-route trim).
    legalize_pin_buffers $before $macro_slews
    set rerouted [unroute_nets [changed_pin_nets $before]]
    lassign [count_changed_cells $before] added resized
    puts "Trim: $resized cells resized, $added added, $rerouted nets to reroute"
    report_figures "trim after the edits"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}
