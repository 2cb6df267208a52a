# Clock tree report

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set guide [expr {[info exists ::env(CLOCK_GUIDE)] ? $::env(CLOCK_GUIDE) : ""}]
set failures 0

proc report {name ok detail} {
    puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Read the database at one corner
if {![file exists $odb_file]} {
    puts "clock_tree_report: FAILED, no database $odb_file"
    exit 1
}
read_stage $odb_file $corner
read_mode_sdc func
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "clock_tree_report: FAILED, no parasitics $spef"
        exit 1
    }
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} elseif {$guide ne ""} {
    # The global route's guides, turned back into routes by the router's guide reader (which warns, GRT-0008, that a guide is coarser than the route it came from), and the wires estimated on them as the global-route stage does
    if {![file exists $guide]} {
        puts "clock_tree_report: FAILED, no guides $guide"
        exit 1
    }
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    read_guides $guide
    estimate_parasitics -global_routing
    set wires "global route ([file tail $guide])"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
puts "clock_tree_report: $odb_file at $corner, $wires"

# Split the clock pins into registers and macros
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

# Insertion delay of a clock pin
# A register on the falling edge, or behind an inverter, sees its active edge half a period after the other, so the earlier of the two edges is its insertion delay.
proc insertion {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc spread {pins} {
    set arrivals [lsort -real [lmap pin $pins { insertion $pin }]]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / $count}]
    return [list $count [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [lindex $arrivals [expr {int(0.01 * ($count - 1))}]] [lindex $arrivals [expr {int(0.99 * ($count - 1))}]]]
}

# Report insertion delay and skew of each tree
# The skew target of the core registers is derived in the specification (Clock trees).
set skew_limits [dict create core_clk $core_skew_target]
puts [format "%-11s %-9s %6s %8s %8s %8s %8s %8s %8s" clock sinks count min mean max p1 p99 skew]
foreach clock {core_clk sample_clk jtag_tck} {
    if {[get_clocks -quiet $clock] eq ""} {
        report tree_$clock 0 "no clock $clock in the func constraints"
        continue
    }
    lassign [clock_sinks $clock] registers macros
    if {![llength $registers]} {
        report tree_$clock 0 "no register on $clock"
        continue
    }
    lassign [spread $registers] count low mean high p1 p99
    set skew [expr {$high - $low}]
    puts [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock registers $count $low $mean $high $p1 $p99 $skew]
    if {[llength $macros]} {
        lassign [spread $macros] mcount mlow mmean mhigh
        puts [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8s %8s %8.3f" $clock macros $mcount $mlow $mmean $mhigh - - [expr {$mhigh - $mlow}]]
        puts [format "%-11s macro lead on the register mean %.3f to %.3f ns" $clock [expr {$mean - $mhigh}] [expr {$mean - $mlow}]]
    }
    if {[dict exists $skew_limits $clock] && $corner eq "slow"} {
        set limit [dict get $skew_limits $clock]
        report skew_$clock [expr {$skew <= $limit}] [format "%.3f ns over %d registers at %s, at most %.2f" $skew $count $corner $limit]
    }
}

# List the earliest and latest core registers
lassign [clock_sinks core_clk] registers macros
set ranked [lsort -real -index 0 [lmap pin $registers { list [insertion $pin] [get_full_name $pin] }]]
puts "Earliest core registers:"
foreach entry [lrange $ranked 0 4] { puts [format "  %8.3f %s" {*}$entry] }
puts "Latest core registers:"
foreach entry [lrange $ranked end-4 end] { puts [format "  %8.3f %s" {*}$entry] }

if {$failures} {
    puts "clock_tree_report: FAILED"
    exit 1
}
puts "clock_tree_report: all checks passed"
