# Balance of the routed core register tree by cell swaps, judged on the extracted wires (trial, not sourced by
# the flow)
#
# The tree stage balances the core registers on placement estimates, and routed the registers spread over 0.71 ns
# at slow against the specification's 0.40 ns (Clock trees): the error of those estimates spreads 0.34 to 0.38 ns
# from register to register (record of the post-route trim). A balance step that adds or removes tree cells
# changes nets that it can only judge by the same estimates, and made setup and hold worse (record of the
# touch-up). This step changes no net: it swaps the master of buffers and delay cells of the core register tree
# between the buffer and delay-cell sizes, so that each trial is judged on the extracted wires. The nets on a
# swapped cell's two pins are rerouted afterwards.
#
# The registers are put into a window of the target's width less a margin for those reroutes, placed where it
# leaves the fewest registers outside, again at each round. A cell whose registers below are all late, or all
# early, is swapped for the master that moves them furthest into the window, cells with the most registers first.
# A swap stays when the registers' total distance outside the window falls, the design's worst setup and hold
# slack at slow do not fall below their start or the floors below, no slew or capacitance line is added, and the
# new master fits in the cell's row within the reach. Cells above an SRAM clock pin, a clock gate or a register of
# another clock are left alone, so that the SRAMs keep their lead, and so are cells with a net over the wire delay
# limit.
#
# Routed, the trial did not keep what the extraction promised: the rerouted long clock nets came out with up to
# 0.14 ns of other wire delay, skew read 0.613 ns where 0.451 ns was judged, and hold at fast broke (record of
# the routed clock balance). The flow does not run it; it is kept for a balance loop with routing inside.
#
# One session at slow in func (MODE=func): the swaps, legalization of the swapped cells with the others locked,
# the wires of their nets taken off. Routing, antennas and reports would follow in the ECO's steps.

# The trim's script, with no step, reads the database at slow with the mode's constraints and defines the ECO's
# and the trim's procedures
set ::env(TRIM_STEP) none
source flow/trim.tcl

set swap_margin 0.04
set swap_width [expr {$core_skew_target - $swap_margin}]
set swap_setup_floor 0.0
set swap_hold_floor 0.015
set swap_time_limit 1800
set swap_reach 10.0
set swap_wire_limit 0.02
set swap_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

remove_fillers
load_parasitics slow
set dbu [$block getDbUnitsPerMicron]

# Free room in the rows
# A swap stays only where the new master fits in the cell's row within 10 um of its place, so that no other cell
# moves in legalization and the tree's other nets keep their routes.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# The left edge nearest the cell's centre at which it fits with a new master in its own row, within the reach, or ""
proc swap_fit {inst master} {
    global row_spans row_cells site_width swap_reach dbu
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$width <= $x1 - $x0} {
        return $x0
    }
    set centre [expr {($x0 + $x1) / 2}]
    set steps [expr {int($swap_reach * $dbu / $site_width)}]
    set start [expr {$centre - $width / 2}]
    set start [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
    set cells [dict get $row_cells $y]
    for {set k 0} {$k <= $steps} {incr k} {
        foreach left [lsort -unique [list [expr {$start - $k * $site_width}] [expr {$start + $k * $site_width}]]] {
            set right [expr {$left + $width}]
            set inside 0
            foreach span [dict get $row_spans $y] {
                if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} { set inside 1 }
            }
            if {!$inside} continue
            set free 1
            foreach cell $cells {
                lassign $cell c0 c1 name
                if {$name ne [$inst getName] && $c0 < $right && $c1 > $left} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $left
            }
        }
    }
    return ""
}

# Move a cell's entry in the rows
proc swap_place {inst left} {
    global row_cells
    $inst setLocation $left [lindex [$inst getLocation] 1]
    set box [$inst getBBox]
    set y [$box yMin]
    set cells {}
    foreach cell [dict get $row_cells $y] {
        if {[lindex $cell 2] ne [$inst getName]} { lappend cells $cell }
    }
    lappend cells [list [$box xMin] [$box xMax] [$inst getName]]
    dict set row_cells $y $cells
}

# Insertion delay of a clock pin, the earlier edge, as the clock tree report takes it
proc swap_insertion {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The clock input of a tree cell, or "" at a pad or macro
proc swap_clock_input {inst} {
    if {[[$inst getMaster] isBlock] || [string match *IOPad* [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# The tree cells above a clock pin, leaf first
proc swap_ancestors {iterm} {
    global swap_leaf_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set name [$net getName]
    if {[info exists swap_leaf_cache($name)]} { return $swap_leaf_cache($name) }
    set chain {}
    set driver ""
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set driver $it }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [swap_clock_input $inst]
        if {$input ne ""} {
            set chain [concat [list [$inst getName]] [swap_ancestors $input]]
        }
    }
    set swap_leaf_cache($name) $chain
    return $chain
}

# The counted registers: core_clk alone, not a macro; every other clock pin below a cell locks it
set registers {}
set locked {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    set clocks [get_property $pin clocks]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set counted [expr {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq "core_clk" && ![[$inst getMaster] isBlock]}]
    set chain [swap_ancestors [sta::sta_to_db_pin $pin]]
    if {$counted} {
        lappend registers $pin
        foreach cell $chain { dict lappend below $cell $pin }
    } else {
        foreach cell $chain { dict set locked $cell 1 }
    }
}
# Clock gates' own inputs: the cells above a gate's enable logic are not clock cells, and a gate itself has one size
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} { dict set locked [$inst getName] 1 }
}
# Wire delay of the nets on a cell's pins: from the driver to the cell's input, and from the cell to its loads
# A swap reroutes both nets. The routes of long clock nets came out up to 0.14 ns different from their first
# routes when rerouted (record of the clock balance), so only cells whose nets are short are swapped.
proc swap_wire_delay {inst} {
    set delay 0.0
    set input [swap_clock_input $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$iterm ne $input && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver $it }
        }
        if {$driver eq ""} continue
        set from [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        foreach it [$net getITerms] {
            if {$it eq $driver || ![$it isInputSignal]} continue
            set to [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
            set delay [expr {max($delay, [get_property $to arrival_max_rise] - [get_property $from arrival_max_rise])}]
        }
    }
    return $delay
}

set candidates {}
set long 0
dict for {cell pins} $below {
    if {[dict exists $locked $cell]} continue
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {$master ni $swap_masters} continue
    if {[swap_wire_delay $inst] > $swap_wire_limit} {
        incr long
        continue
    }
    lappend candidates [list [llength $pins] $cell]
}
puts "Clock swap: $long cells left alone for a net over $swap_wire_limit ns of wire delay"
set candidates [lsort -integer -decreasing -index 0 $candidates]
puts "Clock swap: [llength $registers] registers, [llength $candidates] cells that may be swapped, [dict size $locked] locked"

proc swap_arrivals {pins} {
    return [lmap pin $pins { swap_insertion $pin }]
}

# The window of the given width that leaves the fewest registers outside
proc swap_window {arrivals width} {
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    set best 0
    set best_lo [lindex $sorted 0]
    set j 0
    for {set i 0} {$i < $count} {incr i} {
        set lo [lindex $sorted $i]
        while {$j < $count && [lindex $sorted $j] <= $lo + $width} { incr j }
        if {$j - $i > $best} {
            set best [expr {$j - $i}]
            set best_lo $lo
        }
    }
    return $best_lo
}

# Total distance of the registers outside the window
proc swap_excess {arrivals lo hi} {
    set excess 0.0
    foreach a $arrivals {
        if {$a > $hi} {
            set excess [expr {$excess + $a - $hi}]
        } elseif {$a < $lo} {
            set excess [expr {$excess + $lo - $a}]
        }
    }
    return $excess
}

# Setup and hold at slow
# One corner is loaded: with slow and fast in one session the sample clock's generated latency mixes them, and
# setup at slow read -4.96 ns where the slow corner alone reads -0.033 ns. Hold at fast is read after the step.
proc swap_setup {} {
    return [sta::worst_slack -max]
}
proc swap_hold {} {
    return [sta::worst_slack -min]
}

proc swap_figures {label} {
    global registers lo hi
    set arrivals [swap_arrivals $registers]
    set sorted [lsort -real $arrivals]
    set outside 0
    foreach a $arrivals { if {$a < $lo || $a > $hi} { incr outside } }
    puts [format "Clock swap %s: registers %.3f to %.3f ns (skew %.3f), %d outside %.3f to %.3f; setup %.3f, hold %.3f ns; slew lines %d, capacitance lines %d" \
        $label [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $outside $lo $hi \
        [swap_setup] [swap_hold] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set arrivals [swap_arrivals $registers]
set lo [swap_window $arrivals $swap_width]
set hi [expr {$lo + $swap_width}]
swap_figures "before"
set before [cell_states]
set start_setup [swap_setup]
set start_hold [swap_hold]
set setup_floor [expr {min($start_setup, $swap_setup_floor)}]
set hold_floor [expr {min($start_hold, $swap_hold_floor)}]
set excess [swap_excess $arrivals $lo $hi]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]

set started [clock seconds]
set swapped 0
set tried 0
for {set round 1} {$round <= 4} {incr round} {
    # The window is placed again at the start of each round, where the registers now leave the fewest outside
    if {$round > 1} {
        set arrivals [swap_arrivals $registers]
        set lo [swap_window $arrivals $swap_width]
        set hi [expr {$lo + $swap_width}]
        set excess [swap_excess $arrivals $lo $hi]
    }
    set changed 0
    foreach entry $candidates {
        if {[clock seconds] - $started > $swap_time_limit} break
        set cell [lindex $entry 1]
        set pins [dict get $below $cell]
        set sub [swap_arrivals $pins]
        set sorted [lsort -real $sub]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        # Only a sub-tree that lies wholly on one side needs a move: late ones faster, early ones slower
        if {!($high > $hi && $low > $lo) && !($low < $lo && $high < $hi)} continue
        set inst [$block findInst $cell]
        set sta_cell [get_cells $cell]
        set original [[$inst getMaster] getName]
        # Each master is judged on the sub-tree's registers, and the best one then on all registers
        set best $original
        set best_sub [swap_excess $sub $lo $hi]
        foreach master $swap_masters {
            if {$master eq $original || [swap_fit $inst $master] eq ""} continue
            replace_cell $sta_cell $master
            incr tried
            set trial [swap_excess [swap_arrivals $pins] $lo $hi]
            if {$trial < $best_sub - 0.01 && [swap_setup] >= $setup_floor && [swap_hold] >= $hold_floor \
                    && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps} {
                set best $master
                set best_sub $trial
            }
        }
        replace_cell $sta_cell $best
        if {$best eq $original} continue
        set total [swap_excess [swap_arrivals $registers] $lo $hi]
        if {$total >= $excess - 0.01} {
            replace_cell $sta_cell $original
            continue
        }
        swap_place $inst [swap_fit $inst $best]
        puts [format "Clock swap: %s %s to %s (%d registers %.3f to %.3f ns), outside distance %.2f to %.2f" \
            $cell $original $best [llength $pins] $low $high $excess $total]
        set excess $total
        incr swapped
        incr changed
    }
    swap_figures "round $round"
    if {!$changed} break
}
# The registers left outside the window, with the span of the leaf that clocks them
set outside {}
foreach pin $registers {
    set a [swap_insertion $pin]
    if {$a < $lo || $a > $hi} {
        set leaf [lindex [swap_ancestors [sta::sta_to_db_pin $pin]] 0]
        if {$leaf ne ""} {
            dict lappend outside $leaf $a
        }
    }
}
dict for {leaf times} $outside {
    set span [lsort -real [swap_arrivals [dict get $below $leaf]]]
    puts [format "Clock swap: outside under %s: %d of %d registers, %.3f to %.3f ns%s" $leaf [llength $times] \
        [llength $span] [lindex $span 0] [lindex $span end] [expr {[dict exists $locked $leaf] ? " (locked)" : ""}]]
}
puts "Clock swap: $swapped cells swapped in $tried trials, [expr {[clock seconds] - $started}] s"

# Legalize the swapped cells with the others locked, and take the wires off their nets
legalize $before
set changed [changed_pin_nets $before]
set rerouted 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
estimate_nets $changed
swap_figures "after legalization, changed nets estimated"
puts "Clock swap: $rerouted nets to reroute"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
