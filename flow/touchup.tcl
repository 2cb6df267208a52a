# Post-route touch-up stage

source flow/post_route.tcl

# Read the ECO's routed database with its extraction
# The ECO's last antenna rounds push a few nets over their limits, so this session makes local database edits that keep a margin against later diodes. The resizer's commands are left to the ECO's repair sessions that follow: after database edits, insert_buffer stops here on its parasitics state (EST-0104) and repair_timing crashes unless repair_design has run first.
read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc $::env(MODE)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer
remove_fillers
set before [cell_states]
load_parasitics slow
report_figures "touch-up before"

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

# Split the clock buffers over the fanout limit
# The tree builder gives the root buffer of a small gated branch the 16 buffers of its first level, twice the fanout of 8 that the library allows on every net, clocks included. Each such buffer gets a twin of the same cell beside it, and the twin takes the loads on one side of the median along the wider spread, so both halves keep the branch's shape and see the same input wire. Antenna diodes stay on the first net and are not counted as loads, as sign-off counts them.
set fanout_limit 8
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

# Buffer the SRAM inputs over 90% of their slew limit
lassign [buffer_macro_inputs touchup 0.9] buffered
puts "Macro inputs: $buffered pins buffered"

# Buffer the standard-cell nets over their slew or capacitance limit
estimate_nets [changed_cell_nets $before]
buffer_slow_nets touchup skip
legalize_buffers $before
report_figures "touch-up after the electrical repair"

# Split the nets over the fanout limit, antenna diodes counted
# The resizer counts each antenna diode as a load, and its repair in the next session would split such a net with a buffer planned on a short estimate: on the release layout it split a net of 22 pins, 14 of them diodes, with a buffer that routed to 246 fF and cost 0.57 ns (record of the touch-up trial). The loads, diodes with them, are split here along the wider spread into groups within the limit, each behind a buffer at its centre. Clock nets are the split above.
set dbu [$block getDbUnitsPerMicron]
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
set rerouted [unroute_nets [changed_cell_nets $before]]
puts "Touch-up: $rerouted nets to reroute"
report_figures "touch-up after"
write_db $build_dir/$::env(OUTPUT_ODB)
log_time "done"
