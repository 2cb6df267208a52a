# Scan enable timing check

source flow/setup.tcl
source flow/settings.tcl

set odb_file $::env(SCAN_ENABLE_ODB)
puts "check_scan_enable: reading $odb_file"
read_stage $odb_file
read_mode_sdc capture
estimate_parasitics -placement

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
# The check asks only whether the pins are timed. Their slack is judged by the sign-off in capture with the extracted wires.
set untimed {}
foreach pin $enables {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        lappend untimed [get_full_name $pin]
    }
}
if {[llength $untimed]} {
    puts "FAIL [llength $untimed] of [llength $enables] scan enable pins untimed in capture, first [lrange $untimed 0 4]"
    exit 1
}
puts "PASS [llength $enables] scan enable pins timed for setup and hold in capture"
