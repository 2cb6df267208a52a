# Clock arrival error of placement estimates against the extraction
#
# On a routed database with its extraction, each core register's clock arrival at slow is computed once from
# the extracted wires and then from placement estimates with the platform's clock wire values and with three
# other resistance and capacitance pairs, from the upper metals' values up. The report gives the spread of
# the difference (estimate less extraction) over the registers for each pair. A pair that moves the whole
# distribution but not its width cannot make the tree stage's balance hold after routing.
#
#   CLOCK_ODB=build/flow/9_trim.odb CLOCK_SPEF=build/flow/9_eco_slow.spef BUILD_DIR=build/flow \
#       openroad -no_init -no_splash -exit -threads 4 scripts/clock_estimate_error.tcl

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF)] {
    if {![file exists $file]} {
        puts "clock_estimate_error: FAILED, no file $file"
        exit 1
    }
}
read_stage $::env(CLOCK_ODB) slow
read_mode_sdc func
set_propagated_clock [all_clocks]

proc arrivals {} {
    set result {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        dict set result [get_full_name $pin] [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    return $result
}

proc spread {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [list [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
}

read_spef $::env(CLOCK_SPEF)
set extracted [arrivals]
if {![dict size $extracted]} {
    puts "clock_estimate_error: FAILED, no core register"
    exit 1
}
lassign [spread [dict values $extracted]] low p5 median p95 high
puts [format "extracted: %d registers, %.3f to %.3f ns (p5 %.3f, p95 %.3f)" [dict size $extracted] $low $high $p5 $p95]
puts [format "%-22s %8s %8s %8s %8s %8s %8s %8s" "clock wire (ohm/um, pF/um)" min p5 median p95 max p5-p95 skew]
foreach {label resistance capacitance} {platform {} {} upper 6.5e-4 1.3e-4 middle 1.0e-3 1.5e-4 lower 1.5e-3 1.6e-4} {
    if {$resistance ne ""} {
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
        set label "$resistance, $capacitance"
    }
    estimate_parasitics -placement
    set estimated [arrivals]
    set errors [lmap {pin arrival} $extracted { expr {[dict get $estimated $pin] - $arrival} }]
    lassign [spread $errors] low p5 median p95 high
    lassign [spread [dict values $estimated]] elow - - - ehigh
    puts [format "%-26s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label $low $p5 $median $p95 $high [expr {$p95 - $p5}] [expr {$ehigh - $elow}]]
}
puts "clock_estimate_error: done"
