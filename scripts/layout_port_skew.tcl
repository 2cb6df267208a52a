# Port register skew, one corner

source flow/setup.tcl
source flow/settings.tcl

set odb_file $::env(LAYOUT_ODB)
set corner $::env(LAYOUT_CORNER)
set work_dir [expr {[info exists ::env(LAYOUT_WORK)] ? $::env(LAYOUT_WORK) : "$build_dir/check_layout"}]
set failures 0

proc report {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Load the one corner
# With both corners loaded OpenSTA mixes the latencies of the two, so each corner has a session of its own.
if {$corner ni {slow fast}} {
    puts "layout_port_skew: unknown corner $corner"
    exit 1
}
puts "layout_port_skew: reading $odb_file at the $corner corner"
read_stage $odb_file $corner
read_mode_sdc func
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires, else estimate from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    file mkdir $work_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work_dir/port_skew_$corner.spef
    read_spef $work_dir/port_skew_$corner.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Find the clock pin of a register
proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N A_CLK}} { return $pin }
    }
    return {}
}

# Find the register that drives a port through buffers and its pad
proc driving_register {port} {
    set net [get_nets [string map {[ \\[ ] \\]} [get_full_name $port]]]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver {}
        foreach pin [get_pins -of_objects $net] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output" || ([string match sg13g2_IOPad* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "pad")} {
                set driver $pin
            }
        }
        if {$driver eq ""} { return {} }
        set cell [get_cells -of_objects $driver]
        set clock [clock_pin $cell]
        if {$clock ne ""} { return $clock }
        set inputs {}
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {[string match sg13g2_IOPad* [get_property $cell ref_name]] ? $name eq "c2p" : [get_property $pin direction] eq "input"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} { return {} }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
    return {}
}

# Registers that capture from or launch to a port
proc port_registers {port} {
    set pins {}
    if {[get_property $port direction] eq "input"} {
        foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path_end endpoint_clock_pin]
            if {$pin ne "" && $pin ne "NULL"} { dict set pins [get_full_name $pin] $pin }
        }
    } else {
        foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set pin [clock_pin [get_cells -of_objects [get_property $path_end startpoint]]]
            if {$pin ne ""} { dict set pins [get_full_name $pin] $pin }
        }
        if {![dict size $pins]} {
            set pin [driving_register $port]
            if {$pin ne ""} { dict set pins [get_full_name $pin] $pin }
        }
    }
    return [dict values $pins]
}

# Clock latency at a register pin
# The pin's rising edge is the active one, and it comes from the falling source edge when the tree inverts, so the half period of the default waveform is taken off.
proc pin_latency {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || $rise eq "" || $fall eq ""} { return {} }
    set period [get_property [lindex $clocks 0] period]
    return [expr {$rise > $fall ? $rise - $period / 2.0 : $rise}]
}

proc clock_net_loads {pin} {
    return [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
}

set groups {
    sample {sample_i[*] sample_q[*] sample_tag[*] sample_valid sample_slot}
    soft {soft_data[*] soft_tag[*] soft_valid soft_last soft_clk}
    jtag {jtag_tms jtag_tdi jtag_tdo}
}

# Measure the spread for each port group
# A register on a clock net with more loads than the kit's fanout limit of 8 means the tree is missing, and ideal or unbuffered clocks would read as no skew.
foreach {group patterns} $groups {
    set latencies {}
    set empty {}
    set unbuffered {}
    foreach port [get_ports $patterns] {
        set found 0
        foreach pin [port_registers $port] {
            set latency [pin_latency $pin]
            if {$latency eq ""} continue
            incr found
            dict set latencies [get_full_name $pin] [list $latency [get_full_name $port]]
            set loads [clock_net_loads $pin]
            if {$loads > 8} { dict set unbuffered [get_full_name $pin] $loads }
        }
        if {!$found} { lappend empty [get_full_name $port] }
    }
    set name "port_skew_${corner}_$group"
    if {[llength $empty]} {
        report $name 0 "no clocked register found for [llength $empty] ports, first [lrange $empty 0 2]"
        continue
    }
    if {[dict size $unbuffered]} {
        set first [lindex [dict keys $unbuffered] 0]
        report $name 0 "no clock tree, $first is on a clock net with [dict get $unbuffered $first] loads"
        continue
    }
    set order [lsort -real -index {1 0} -stride 2 $latencies]
    lassign [lindex $order 1] early early_port
    lassign [lindex $order end] late late_port
    report $name 1 [format "%.3f ns over %d registers, %.3f ns (%s) to %.3f ns (%s), %s" \
        [expr {$late - $early}] [dict size $latencies] $early $early_port $late $late_port $parasitics]
}

if {$failures} {
    puts "layout_port_skew: FAILED, $failures checks failed"
    exit 1
}
puts "layout_port_skew: all checks passed"
