# Post-route balance of the core register tree
#
# The tree stage balances the core registers with placement estimates of the clock wires. Extracted, the wires of
# the long ungated trunk are faster than estimated (the registers on it arrive up to 0.43 ns earlier), while the
# gated branches of the bank collars' read clocks, with long leaf wires, are up to 0.17 ns slower, so the routed
# skew is about twice the estimate. On the routed database with its extraction, this moves the registers into a
# window of the target's width less a margin for the wires that change:
#
# - A balance cell of the tree stage (clock_balance_*) whose registers are all later than the window's start by
#   more than its delay, and some of them past its end, is taken out, its loads joined to its input net. Cells
#   high in the tree go first, so one removal moves a whole branch.
# - A tree cell whose registers all arrive before the window's start, and whose latest register has room, gets a
#   delay cell or buffer ahead of its input, from the top down, as the tree stage does.
# - Early registers that share a leaf net with others move to a buffer of their own on that net.
#
# Sub-trees that hold an SRAM clock pin, a clock of another domain or a tuned tap are left alone, so that the
# SRAMs keep their lead and the soft-bit and sample trees their balance.
#
# This is a trial and the flow does not source it: the nets that it changes are judged by placement estimates,
# which miss the detours that it corrects, and the trial ended with setup and hold further off than it started
# (runs/post_route_touchup.rst). It is kept for the tree stage's next change.

set rebalance_margin 0.06
set rebalance_width [expr {$core_skew_target - $rebalance_margin}]

# Insertion delay of a clock pin, as the clock tree report takes it
proc rb_insertion {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc rb_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc rb_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
    }
    return ""
}

proc rb_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
    }
    return ""
}

# Arrivals of the core registers, by pin name
proc rb_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        dict set arrivals [get_full_name $pin] [rb_insertion $pin]
    }
    return $arrivals
}

# Core register pins below a tree cell, or "foreign" if the sub-tree holds anything else that is clocked
proc rb_below {inst arrivals} {
    set output [rb_clock_output $inst]
    if {$output eq ""} {
        return foreign
    }
    set pins {}
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set child [$load getInst]
        set master [$child getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[string match clock_tap_* [$child getName]] || [$master isBlock]} {
            return foreign
        }
        if {[rb_drives_clock $child]} {
            set below [rb_below $child $arrivals]
            if {$below eq "foreign"} {
                return foreign
            }
            lappend pins {*}$below
        } else {
            set name "[$child getName]/[[$load getMTerm] getName]"
            set name [string map {\\ {}} $name]
            if {![dict exists $arrivals $name]} {
                return foreign
            }
            lappend pins $name
        }
    }
    return $pins
}

proc rb_span {pins arrivals shift} {
    set values [lmap pin $pins { expr {[dict get $arrivals $pin] + ([dict exists $shift $pin] ? [dict get $shift $pin] : 0.0)} }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The window of the given width that leaves the fewest registers outside
proc rb_window {arrivals width} {
    set values [lsort -real [dict values $arrivals]]
    set count [llength $values]
    set best ""
    set high_index 0
    for {set i 0} {$i < $count} {incr i} {
        set low [lindex $values $i]
        while {$high_index < $count && [lindex $values $high_index] <= $low + $width} { incr high_index }
        set outside [expr {$i + $count - $high_index}]
        if {$best eq "" || $outside < [lindex $best 0]} {
            set best [list $outside $low]
        }
    }
    return [list [lindex $best 1] [expr {[lindex $best 1] + $width}] [lindex $best 0]]
}

proc rb_new_cell {name master net_name rule} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    return [list $cell $net]
}

# A cell ahead of a tree cell's clock input
proc rb_insert_ahead {inst master} {
    set input [rb_clock_input $inst]
    set source [$input getNet]
    set name rebalance_delay_[incr ::rb_count]
    lassign [rb_new_cell $name $master ${name}_x [$source getNonDefaultRule]] cell net
    $input disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $input connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# Take out a balance cell, its loads joined to its input net
proc rb_remove {inst} {
    set source [[rb_clock_input $inst] getNet]
    set output [rb_clock_output $inst]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc rb_report {label} {
    set arrivals [rb_arrivals]
    set values [lsort -real [dict values $arrivals]]
    puts [format "Rebalance %s: %d core registers, %.3f to %.3f ns, skew %.3f ns" $label [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    return $arrivals
}

proc rebalance_tree {} {
    global rebalance_width clock_delay_cell clock_delay_step clock_tap_buffer clock_buffer_step
    set block [ord::get_db_block]
    set arrivals [rb_report "before"]
    lassign [rb_window $arrivals $rebalance_width] low high outside
    puts [format "Rebalance: window %.3f to %.3f ns, %d registers outside" $low $high $outside]
    set shift {}

    # Tree cells from the top down, with the arrivals and delays before any change
    set cells {}
    set delays {}
    foreach inst [$block getInsts] {
        if {![rb_drives_clock $inst]} continue
        set input [rb_clock_input $inst]
        if {$input eq ""} continue
        set in_pin [get_pins -quiet "[$inst getName]/[[$input getMTerm] getName]"]
        if {$in_pin eq ""} continue
        set arrival [get_property $in_pin arrival_max_rise]
        lappend cells [list $arrival [$inst getName]]
        if {[string match clock_balance_* [$inst getName]]} {
            set output [rb_clock_output $inst]
            set out_pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
            dict set delays [$inst getName] [expr {[get_property $out_pin arrival_max_rise] - $arrival}]
        }
    }
    set cells [lsort -real -index 0 $cells]

    # Late branches: take out balance cells
    set removed 0
    foreach entry $cells {
        set name [lindex $entry 1]
        if {![dict exists $delays $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set pins [rb_below $inst $arrivals]
        if {$pins eq "foreign" || ![llength $pins]} continue
        set delay [dict get $delays $name]
        lassign [rb_span $pins $arrivals $shift] first last
        if {$last <= $high || $first - $delay < $low} continue
        foreach pin $pins { dict set shift $pin [expr {([dict exists $shift $pin] ? [dict get $shift $pin] : 0.0) - $delay}] }
        puts [format "Rebalance: %s (%.3f ns) taken out, %d registers %.3f to %.3f ns" $name $delay [llength $pins] $first $last]
        rb_remove $inst
        incr removed
    }

    # Early branches: delay ahead of the highest cell whose registers are all early
    set added 0
    foreach entry $cells {
        set name [lindex $entry 1]
        if {[string match clock_tap_* $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [rb_clock_input $inst] eq ""} continue
        set pins [rb_below $inst $arrivals]
        if {$pins eq "foreign" || ![llength $pins]} continue
        lassign [rb_span $pins $arrivals $shift] first last
        if {$first >= $low} continue
        set step 0.0
        while {$low - ($first + $step) > 0.5 * $clock_delay_step && $last + $step + $clock_delay_step <= $high} {
            rb_insert_ahead $inst $clock_delay_cell
            set step [expr {$step + $clock_delay_step}]
        }
        if {$first + $step < $low && $last + $step + $clock_buffer_step <= $high} {
            rb_insert_ahead $inst $clock_tap_buffer
            set step [expr {$step + $clock_buffer_step}]
        }
        if {$step > 0} {
            foreach pin $pins { dict set shift $pin [expr {([dict exists $shift $pin] ? [dict get $shift $pin] : 0.0) + $step}] }
            puts [format "Rebalance: %.2f ns ahead of %s, %d registers %.3f to %.3f ns" $step $name [llength $pins] $first $last]
            incr added
        }
    }

    # Early registers on a leaf net with later ones: a buffer of their own
    set lifted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set early {}
        set latest -1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $arrivals $name]} continue
            set arrival [expr {[dict get $arrivals $name] + ([dict exists $shift $name] ? [dict get $shift $name] : 0.0)}]
            if {$arrival < $low} {
                lappend early $iterm
                set latest [expr {max($latest, $arrival)}]
            }
        }
        if {![llength $early] || $latest + $clock_buffer_step > $high} continue
        set name rebalance_lift_[incr ::rb_count]
        lassign [rb_new_cell $name $clock_tap_buffer ${name}_x [$net getNonDefaultRule]] cell output
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
        set xs {}
        set ys {}
        foreach iterm $early {
            $iterm disconnect
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $cell setPlacementStatus PLACED
        incr lifted [llength $early]
    }
    puts "Rebalance: $removed balance cells taken out, $added delays added, $lifted registers lifted"
}
set rb_count 0
