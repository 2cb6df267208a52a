# Post-route touch-up: clock roots split to the fanout limit
#
# The tree builder gives the root buffer of a small gated branch the 16 buffers of its first level, twice the
# fanout of 8 that the library allows on every net, clocks included. Each such buffer gets a twin of the same
# cell beside it, and the twin takes the half of the loads on one side of the median along the wider spread,
# so both halves keep the branch's shape and see the same input wire. Antenna diodes stay on the first net.
# The stage's later sessions (the post-route ECO's steps, run once more) repair slew, capacitance and setup in func
# after the antenna diodes, and hold, on the database that this session writes.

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

legalize $before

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
