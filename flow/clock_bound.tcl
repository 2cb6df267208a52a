# Trial, not in the flow: a bound on the length of the core clock tree's nets (runs/clock_net_bound.rst)
#
# Sourced by the tree stage (flow/cts.tcl) right after the slew split (split_slow_nets) and ahead of the first
# balance of the gated branches; the procedure add_delay of that script must then be defined ahead of the first
# early-register lift, since the balance after this step lifts registers that need delay cells. The trial ran
# with the flow's other inputs as at 3dcc1cc, and routed worse than the flow: the routed core register skew rose from 0.731 to
# 0.785 ns at the same stage.

# No load of a core tree net lies farther than this from its driver (Manhattan distance, um)
set clock_net_bound 250

# Bound the length of the core tree's nets
# A tree net whose loads lie far from its driver is routed with detours round the macro rows that no estimate foresees, and its wire delay then moves every register below it (runs/clock_route_layers.rst). Each load farther than the bound from its driver, grouped with the far loads near it, is reached through a chain of repeaters spaced at most the bound apart, along the L-shaped path that crosses fewer macros. The balance that follows evens out the stages added.
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc path_points {dx dy gx gy count} {
    set points {}
    foreach order {xy yx} {
        set list {}
        set length [expr {abs($gx - $dx) + abs($gy - $dy)}]
        for {set k 1} {$k <= $count} {incr k} {
            set step [expr {$length * $k / ($count + 1)}]
            if {$order eq "xy"} {
                set along [expr {min($step, abs($gx - $dx))}]
                set x [expr {$dx + ($gx >= $dx ? $along : -$along)}]
                set y [expr {$dy + ($gy >= $dy ? 1 : -1) * ($step - $along)}]
            } else {
                set along [expr {min($step, abs($gy - $dy))}]
                set y [expr {$dy + ($gy >= $dy ? $along : -$along)}]
                set x [expr {$dx + ($gx >= $dx ? 1 : -1) * ($step - $along)}]
            }
            lappend list [list [expr {round($x)}] [expr {round($y)}]]
        }
        set inside 0
        foreach point $list { incr inside [in_macro {*}$point] }
        lappend points [list $inside $list]
    }
    return [lindex [lsort -integer -index 0 $points] 0 1]
}
proc bound_tree_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bound [expr {round($::clock_net_bound * $dbu)}]
    set radius [expr {round($::clock_leaf_radius * $dbu)}]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set nets 0
    set repeaters 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^clock_(tap|leaf|bound)_} [$net getName]]} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} continue
        lassign [pin_center $driver] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [pin_center $iterm] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $bound} { lappend far [list $distance $x $y $iterm] }
        }
        if {![llength $far]} continue
        incr nets
        set far [lsort -integer -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] distance sx sy
            set group {}
            set rest {}
            foreach entry $far {
                if {abs([lindex $entry 1] - $sx) + abs([lindex $entry 2] - $sy) <= $radius && [llength $group] < $::cts_cluster_size} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set gx [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
            set gy [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
            set length [expr {abs($gx - $dx) + abs($gy - $dy)}]
            set count [expr {max(1, int(ceil(double($length) / $bound)) - 1)}]
            set source $net
            foreach point [path_points $dx $dy $gx $gy $count] {
                set name clock_bound_[incr ::bound_count]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_buffer] $name]
                set output [odb::dbNet_create $block ${name}_x]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $output
                $buffer setLocation {*}$point
                $buffer setPlacementStatus PLACED
                set source $output
                incr repeaters
            }
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $source
            }
        }
    }
    puts [format "Tree: %d nets over the %.0f um bound, %d repeaters added" $nets $::clock_net_bound $repeaters]
}
set bound_count 0
bound_tree_nets
estimate_parasitics -placement
sta::delays_invalid
