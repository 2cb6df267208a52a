# Scan enable timing check

source flow/setup.tcl
source flow/settings.tcl

set odb_file $::env(SCAN_ENABLE_ODB)
puts "check_scan_enable: reading $odb_file"
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
    set corner $::env(SCAN_ENABLE_CORNER)
    read_stage $odb_file $corner
    read_mode_sdc capture
    set_propagated_clock [all_clocks]
    read_spef $::env(SCAN_ENABLE_SPEF)
} else {
    read_stage $odb_file
    read_mode_sdc capture
    estimate_parasitics -placement
}

# Collect the scan enable pins that the chip drives
# A pin tied low belongs to a flop kept off the chains, such as the TAP's, and has nothing to time.
set enables {}
set tied 0
set tie_nets {}
foreach pin [get_pins -hierarchical -quiet */SCE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $tie_nets $name]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        dict set tie_nets $name [expr {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}]
    }
    if {[dict get $tie_nets $name]} {
        incr tied
        continue
    }
    lappend enables $pin
}
puts "check_scan_enable: [llength $enables] scan enable pins driven, $tied tied low"
if {[llength $enables] == 0} {
    puts "FAIL no scan enable pin found"
    exit 1
}

# Check that every driven pin has a setup and a hold check in capture
set untimed {}
set worst_setup 1e30
set worst_hold 1e30
foreach pin $enables {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        lappend untimed [get_full_name $pin]
        continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
if {[llength $untimed]} {
    puts "FAIL [llength $untimed] of [llength $enables] scan enable pins untimed in capture, first [lrange $untimed 0 4]"
    exit 1
}

# Report the enable's slack with the extracted wires of a routed database
# Without them the clock trees may not exist yet, so only the count is reported.
if {![info exists ::env(SCAN_ENABLE_SPEF)]} {
    puts "PASS [llength $enables] scan enable pins timed for setup and hold in capture"
    exit 0
}
report_checks -path_delay max -to $enables -format full_clock_expanded -digits 3
report_checks -path_delay min -to $enables -format full_clock_expanded -digits 3
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s %d scan enable pins timed in capture at %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $verdict [llength $enables] $corner $worst_setup $worst_hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
