# Post-route touch-up: clock roots, electrical margins and setup after the ECO's antenna diodes
#
# The post-route ECO repairs slew, capacitance and setup before its last antenna rounds, whose diodes then push a
# few nets over their limits. This session runs on the ECO's routed database, with its extraction, and makes only
# local changes that keep a margin against later diodes:
#
# 1. Clock roots. The tree builder gives the root buffer of a small gated branch the 16 buffers of its first level,
#    twice the fanout of 8 that the library allows on every net, clocks included. Each such buffer gets a twin of
#    the same cell beside it, and the twin takes the half of the loads on one side of the median along the wider
#    spread, so both halves keep the branch's shape and see the same input wire. Antenna diodes stay on the first
#    net and are not counted as loads, as sign-off counts them.
# 2. Macro inputs. Each SRAM input whose slew is over 90% of the views' tightest input limit (0.5952 ns at slow)
#    gets a buffer beside the pin, on that pin alone. The long wire and its diodes then load the buffer's input,
#    whose limit is the standard cells' 2.51 ns.
# 3. Standard-cell nets. With the design's slew limit at 90% of the library's (2.26 ns), each net over its slew or
#    capacitance limit gets a strong buffer beside its driver (the ECO's detour buffer).
# 4. Fanout. The resizer counts antenna diodes as loads, and on the release layout its repair split a net of 22
#    pins, 14 of them diodes, with a buffer that routed to 246 fF and cost 0.57 ns (record of the touch-up trial).
#    Each data net with more pins than the limit, diodes counted, is split here into groups behind buffers at their
#    centres, so that the resizer finds nothing to split.
#
# The stage's later sessions are the ECO's repair step (setup at slow in func), its hold, routing, antenna and
# report steps, on the database written here. The resizer's commands are left to those sessions: in this one,
# after database edits, insert_buffer stops on its parasitics state (EST-0104) and repair_timing crashes unless
# repair_design has run first, so every change here is a database edit, as the twins are.

set ::env(ECO_STEP) none
source flow/eco.tcl

set fanout_limit 8

read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc $::env(MODE)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
remove_fillers
set before [cell_states]
load_parasitics slow
report_figures "touch-up before"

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

# Legalize, and free the neighbours of a new buffer that finds no room
# The unchanged cells are locked, and the register channels by the macros are full, so a buffer there can find no
# site. The standard cells around it, 10, 25 and then 50 um out, are then left free to move, and their nets are
# rerouted with the changed ones.
proc legalize_buffers {before} {
    global block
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

# Output and input terminals of a single-input buffer
proc buffer_pins {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set out $iterm
        } elseif {[$iterm isInputSignal]} {
            if {$in ne ""} {
                return {}
            }
            set in $iterm
        }
    }
    if {$in eq "" || $out eq ""} {
        return {}
    }
    return [list $in $out]
}

set split 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set pins [buffer_pins $inst]
    if {![llength $pins]} continue
    lassign $pins in out
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

    # Loads other than antenna diodes
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $out} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    if {[llength $loads] <= $fanout_limit} continue
    if {[llength $loads] > 2 * $fanout_limit} {
        stage_error "[$inst getName] drives [llength $loads] clock loads, more than one twin can share"
    }

    # Split at the median along the wider spread
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set moved [lrange $keyed [expr {[llength $keyed] / 2}] end]

    # The twin, its net and the moved loads
    set name [$inst getName]_twin
    set twin [odb::dbInst_create $block $master $name]
    $twin setLocation {*}[$inst getLocation]
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $twin_net setNonDefaultRule $rule
    }
    lassign [buffer_pins $twin] twin_in twin_out
    $twin_in connect [$in getNet]
    $twin_out connect $twin_net
    foreach entry $moved {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts [format "Clock split: %s (%s) drove %d loads, its twin takes %d along %s" [$inst getName] [$master getName] \
        [llength $loads] [llength $moved] [expr {$axis ? "y" : "x"}]]
    incr split
}
puts "Clock split: $split buffers given a twin"

legalize_buffers $before
report_figures "touch-up after the clock split"

# Macro inputs over 90% of the tightest input limit
set macro_slew_limit 0.5952
set macro_slew_margin 0.9
set buffered 0
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} continue
        if {$slew <= $macro_slew_margin * $macro_slew_limit} continue
        lappend macro_pins [list $iterm $name $slew]
    }
}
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
    add_buffer touchup_pin_$buffered sg13g2_buf_4 [$iterm getNet] [list $iterm] {*}[toward $px $py $dx $dy [expr {$macro_halo + 10.0}]]
    puts [format "Macro input: %s at %.3f ns, buffered beside the pin" $name $slew]
    incr buffered
}
puts "Macro inputs: $buffered pins buffered"

# Standard-cell nets over 90% of the slew limit, or over their capacitance limit
# Each gets a strong buffer beside its driver, which takes every load of the net. Pads, macro pins (above),
# clock nets and nets held constant are left alone.
estimate_nets [changed_nets $before]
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
    if {$driver eq "" || [sta::pin_sim_logic_value $driver] ne "X"} continue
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
    add_buffer touchup_detour_$detours sg13g2_buf_8 $dbnet $loads [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
    puts "Detour: $name buffered beside its driver"
    incr detours
}
puts "Detours: $detours nets buffered beside their drivers"
legalize_buffers $before
report_figures "touch-up after the electrical repair"

# Nets with more pins than the fanout limit, antenna diodes counted
# The resizer counts each antenna diode as a load, and its repair in the next session would split such a net with
# a buffer planned on a short estimate. The loads, diodes with them, are split here along the wider spread into
# groups within the limit, each behind a buffer at its centre. Clock nets are the split above.
set groups 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getBTermCount]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]] || [string match sg13g2_tie* [$master getName]]} continue
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lsort -index 1 [lmap iterm $loads {
        list [lindex [[$iterm getInst] getLocation] $axis] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }]]]
    set count [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $keyed] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        set group [lmap entry [lrange $keyed $first [expr {$first + $size - 1}]] { lindex $entry 2 }]
        set gx [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]] / double([llength $group]) / $dbu}]
        set gy [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]] / double([llength $group]) / $dbu}]
        add_buffer touchup_group_$groups sg13g2_buf_4 $net $group $gx $gy
        incr groups
    }
    puts [format "Fanout: %s drove %d pins, now %d buffers" [$net getName] [llength $loads] $count]
}
puts "Fanout: $groups group buffers"
legalize_buffers $before
report_figures "touch-up after the fanout split"

# Take the wires off every net whose pins changed or moved
set changed [changed_nets $before]
set rerouted 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
estimate_nets $changed
puts "Touch-up: $rerouted nets to reroute"
report_figures "touch-up after"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
