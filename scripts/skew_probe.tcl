# Clock leaves on which the setup misses at slow end, with the room that each has for a later clock
#
# For every endpoint in func at slow with setup slack below SKEW_PROBE_SLACK (ns), the leaf clock net that
# clocks it is listed once, with the number of its clock pins and, over the registers on it, the worst setup
# slack of their data inputs, the worst setup slack of the paths they launch and the worst hold slack of their
# data inputs. Delaying the leaf by d takes d from the second and third figures and gives it to the first. A
# leaf that clocks a macro is shown with its macro count, and the macro's paths are not read.
# The skew stage's entries (flow/useful_skew.tcl) are chosen from this report and judged in a trial of the
# stage on the same database.
#
#   SKEW_PROBE_ODB=build/flow/9_touchup.odb SKEW_PROBE_SLACK=0.05 BUILD_DIR=build/flow \
#       openroad -no_init -no_splash -exit -threads 4 scripts/skew_probe.tcl
#
# The extraction is the one that the stage left in BUILD_DIR (9_eco_slow.spef).

source flow/post_route.tcl

foreach file [list $::env(SKEW_PROBE_ODB) $build_dir/9_eco_slow.spef] {
    if {![file exists $file]} {
        puts "skew_probe: FAILED, no file $file"
        exit 1
    }
}
read_stage $::env(SKEW_PROBE_ODB) slow
read_mode_sdc func
set_propagated_clock [all_clocks]
load_parasitics slow
set limit $::env(SKEW_PROBE_SLACK)

proc worst {values} {
    set values [lsort -real $values]
    if {![llength $values]} {
        return "-"
    }
    return [format %.3f [lindex $values 0]]
}

# Slack of a pin, the worse of rise and fall, or nothing if the pin is not timed
proc pin_slack {pin check} {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || abs($slack) > 1e10} {
        return {}
    }
    return [list [expr {$slack}]]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
puts "skew_probe: [llength $paths] endpoints below $limit ns at slow in func"
if {![llength $paths]} {
    exit 0
}
set leaves {}
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set inst [get_cells -of_objects $endpoint]
    set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
    if {[llength $clock_pins] != 1} {
        puts [format "endpoint %-60s %7.3f ns, not on a register clock pin" [get_full_name $endpoint] [get_property $path slack]]
        continue
    }
    set leaf [get_full_name [get_nets -of_objects [lindex $clock_pins 0]]]
    dict lappend leaves $leaf [format "%s %.3f" [get_full_name $endpoint] [get_property $path slack]]
}

foreach leaf [dict keys $leaves] {
    set capture {}
    set launch {}
    set hold {}
    set macros 0
    set loads [get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
    foreach clock_pin $loads {
        set inst [get_cells -of_objects $clock_pin]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            incr macros
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin is_clock]} continue
            lappend capture {*}[pin_slack $pin max]
            lappend hold {*}[pin_slack $pin min]
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            lappend launch {*}[pin_slack $pin max]
        }
    }
    set driver [get_cells -of_objects [lindex [sta::net_driver_pins [get_nets $leaf]] 0]]
    puts [format "leaf %s (driver %s %s): %d clock pins (%d macros), capture setup %s, launch setup %s, input hold %s ns" \
        $leaf [get_full_name $driver] [get_property $driver ref_name] [llength $loads] $macros \
        [worst $capture] [worst $launch] [worst $hold]]
    foreach entry [dict get $leaves $leaf] {
        puts "    $entry"
    }
}
