# Scan chain stitching stage

source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/5_place.odb
read_mode_sdc func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set tiehi_master [[ord::get_db] findMaster sg13g2_tiehi]
set tielo_master [[ord::get_db] findMaster sg13g2_tielo]

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Name the clock root of a net
# Buffers, inverters and clock gates are passed through, and the walk stops at the sample clock mux or at a pad.
proc clock_root {net} {
    global clock_roots clock_gate_master
    set seen {}
    while {1} {
        set name [$net getName]
        if {[dict exists $clock_roots $name]} { set root [dict get $clock_roots $name]; break }
        lappend seen $name
        set driver [net_driver $net]
        if {$driver eq "NULL"} { set root "undriven:$name"; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_sample_clock_mux* [$inst getName]]} { set root sample; break }
        if {[string match sg13g2_IOPad* $master]} {
            set root [expr {$name eq "core_clk_core" ? "core" : [regsub {^u_pad_(.*)\.u_pad$} [$inst getName] {\1}]}]
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
        }
        if {$master eq $clock_gate_master} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} { set root "logic:[$inst getName]"; break }
        set net [[lindex $inputs 0] getNet]
    }
    foreach name $seen { dict set clock_roots $name $root }
    return $root
}
set clock_roots {}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set test_mode_net [$block findNet test_mode_core]
if {$test_mode_net eq "NULL"} {
    stage_error "no test_mode_core net for the scan-out muxes"
}

# Sort the scan flops by clock domain
set flops {}
set jtag_flops {}
set domain_counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict incr domain_counts $root
    if {$root eq "jtag_tck"} {
        lappend jtag_flops $inst
        continue
    }
    if {$root ni {sample core}} {
        stage_error "$name is clocked from $root, outside the sample and core trees"
    }
    lappend flops $inst
    set domain($inst) $root
}
dict for {root count} $domain_counts {
    puts "Stitch: $count scan flops in the $root domain"
}
set outside_tap [lsearch -all -inline -not -regexp [lmap inst $jtag_flops { $inst getName }] {^u_core\.u_test\.u_tap_(controller|registers)\.}]
if {[llength $outside_tap]} {
    puts "Stitch: [llength $outside_tap] jtag_tck flops lie outside the TAP, first [lrange $outside_tap 0 1]"
}

# Tie off the jtag_tck flops
# The TAP runs on jtag_tck in every mode and must stay usable while patterns load, so every flop on that clock stays off the chains with its scan enable and scan input tied low.
foreach inst $jtag_flops {
    set tie [odb::dbInst_create $block $tielo_master "scan_tie_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
    set low [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $low
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $low
    [$inst findITerm SCD] connect $low
    lassign [$inst getLocation] x y
    place_near $tie $x $y
}
puts "Stitch: [llength $jtag_flops] jtag_tck flops tied off"

# Order all flops along a Hilbert curve over the core
proc hilbert_index {x y order} {
    set d 0
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set hx [expr {int(65535.0 * ($x - [$core xMin]) / $span)}]
    set hy [expr {int(65535.0 * ($y - [$core yMin]) / $span)}]
    lappend keyed [list [hilbert_index $hx $hy 16] $inst]
}
set ordered [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]

proc wire_length {insts} {
    set length 0
    set previous {}
    foreach inst $insts {
        set here [$inst getLocation]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return $length
}

# Reorder a run by nearest neighbour and keep it when shorter than the curve order
proc order_run {insts} {
    if {[llength $insts] < 3} { return $insts }
    set remaining {}
    foreach inst [lrange $insts 1 end] { dict set remaining $inst [$inst getLocation] }
    set current [lindex $insts 0]
    set result [list $current]
    lassign [$current getLocation] x y
    while {[dict size $remaining]} {
        set best {}
        dict for {inst location} $remaining {
            set gap [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        lappend result $best
        lassign [dict get $remaining $best] x y
        dict unset remaining $best
    }
    return [expr {[wire_length $result] < [wire_length $insts] ? $result : $insts}]
}

# Cut the curve into balanced segments
# Each segment keeps its sample flops together ahead of its core flops, so a segment crosses between the trees at most once.
set total [llength $ordered]
set segments {}
set start 0
set curve_length 0
set ordered_length 0
for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $total / $chain_count}]
    set sample_run {}
    set core_run {}
    foreach inst [lrange $ordered $start [expr {$end - 1}]] {
        if {$domain($inst) eq "sample"} { lappend sample_run $inst } else { lappend core_run $inst }
    }
    set curve_length [expr {$curve_length + [wire_length $sample_run] + [wire_length $core_run]}]
    set sample_run [order_run $sample_run]
    set core_run [order_run $core_run]
    set ordered_length [expr {$ordered_length + [wire_length $sample_run] + [wire_length $core_run]}]
    lappend segments [concat $sample_run $core_run]
    set start $end
}
puts [format "Stitch: flop-to-flop scan wire %.0f um on the curve, %.0f um after nearest neighbour" \
    [expr {$curve_length / double($dbu)}] [expr {$ordered_length / double($dbu)}]]

# Find the scan pads
proc pad_inst {name} {
    set inst [[ord::get_db_block] findInst u_pad_$name.u_pad]
    if {$inst eq "NULL"} { stage_error "no pad u_pad_$name.u_pad" }
    return $inst
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
for {set k 0} {$k < $chain_count} {incr k} {
    set in_pad($k) [pad_inst [expr {$k < 8 ? "sample_i_$k" : "sample_q_[expr {$k - 8}]"}]]
    set out_pad($k) [pad_inst soft_data_$k]
}

# Match segments to pad pairs
# Greedy on the shortest scan-in plus scan-out wire, trying each segment in both directions.
set free_segments [lsort -integer [lsearch -all $segments *]]
set free_chains [lsort -integer [lsearch -all $segments *]]
while {[llength $free_chains]} {
    set best {}
    foreach k $free_chains {
        foreach s $free_segments {
            set segment [lindex $segments $s]
            foreach reverse {0 1} {
                set first [expr {$reverse ? [lindex $segment end] : [lindex $segment 0]}]
                set last [expr {$reverse ? [lindex $segment 0] : [lindex $segment end]}]
                set cost [expr {[distance [center $in_pad($k)] [center $first]] + [distance [center $last] [center $out_pad($k)]]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $k $s $reverse] }
            }
        }
    }
    lassign $best cost k s reverse
    set chain($k) [expr {$reverse ? [lreverse [lindex $segments $s]] : [lindex $segments $s]}]
    set free_chains [lsearch -all -inline -not -exact $free_chains $k]
    set free_segments [lsearch -all -inline -not -exact $free_segments $s]
}

# Keep synchronizer first stages off the chain ends
for {set k 0} {$k < $chain_count} {incr k} {
    set last [lindex $chain($k) end]
    if {![string match *u_stage1* [$last getName]]} continue
    for {set j [expr {[llength $chain($k)] - 2}]} {$j >= 0} {incr j -1} {
        set other [lindex $chain($k) $j]
        if {$domain($other) eq $domain($last) && ![string match *u_stage1* [$other getName]]} break
    }
    set chain($k) [lreplace [lreplace $chain($k) $j $j $last] end end $other]
    puts "Stitch: chain $k ends on [$other getName] instead of [$last getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Wire the chains
set latch_total 0
for {set k 0} {$k < $chain_count} {incr k} {
    set latches($k) 0

    # Gate the scan input with test_mode
    # The chain head's SCD would otherwise put the sample pad on a core flop in the functional modes. The gate holds it low there, so no timing exception is needed.
    set gate [odb::dbInst_create $block $and_master "scan_in_gate_$k"]
    [$gate findITerm A] connect [[$in_pad($k) findITerm p2c] getNet]
    [$gate findITerm B] connect $test_mode_net
    set previous_net [odb::dbNet_create $block "scan_in_gate_${k}_x"]
    [$gate findITerm X] connect $previous_net
    lassign [center [lindex $chain($k) 0]] x y
    place_near $gate $x $y
    set previous {}
    foreach inst $chain($k) {
        if {$previous ne "" && $domain($previous) ne $domain($inst)} {
            # Insert a lockup latch
            # GATE_N follows the launching flop's clock, so the latch holds through that clock's high phase.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$latches($k)"]
            set tie [odb::dbInst_create $block $tiehi_master "scan_lockup_${k}_$latches($k)_tie"]
            set high [odb::dbNet_create $block "scan_lockup_${k}_$latches($k)_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${k}_$latches($k)_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [$previous getLocation] x y
            place_near $latch $x $y
            place_near $tie $x $y
            set latch_ahead($inst) [$latch getName]
            incr latches($k)
            incr latch_total
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $inst
    }

    # Insert the scan-out mux in front of the pad
    set c2p [$out_pad($k) findITerm c2p]
    set functional [$c2p getNet]
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$k"]
    set pad_net [odb::dbNet_create $block "scan_out_mux_${k}_x"]
    $c2p disconnect
    $c2p connect $pad_net
    [$mux findITerm X] connect $pad_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_mode_net
    lassign [center $out_pad($k)] x y
    place_near $mux [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# Legalize the new cells
global_connect
detailed_placement
check_placement -verbose

# Report the chains
puts [format "%-5s %6s  %-60s %-60s %s" chain length "first flop" "last flop" latches]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [llength $chain($k)]
    puts [format "%-5d %6d  %-60s %-60s %d" $k [llength $chain($k)] \
        [[lindex $chain($k) 0] getName] [[lindex $chain($k) end] getName] $latches($k)]
}

# Write the chain order
set report [open $build_dir/6_stitch_chains.rpt w]
puts $report "# chain position instance clock lockup_latch_ahead"
for {set k 0} {$k < $chain_count} {incr k} {
    set position 0
    foreach inst $chain($k) {
        set latch [expr {[info exists latch_ahead($inst)] ? $latch_ahead($inst) : "-"}]
        puts $report "$k $position [$inst getName] $domain($inst) $latch"
        incr position
    }
}
close $report

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "Stitch: %d flops on %d chains, %d to %d long (%.2f%% spread), %d lockup latches" \
    $total $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latch_total]
if {$longest - $shortest > 0.02 * $longest} {
    stage_error "chain lengths spread beyond 2%"
}

# Buffer the long scan nets and the scan enable
# The functional and BIST modes hold test_mode constant, and the resizer leaves a constant net alone, so the enable's 9,856 loads would stay on one inverter. The same holds for the BIST mode register, which drives every macro's A_BIST_EN. Both cases are lifted for this repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins -hierarchical {*u_mbist_sequencer.bist_mode*/Q}]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

check_supplies
check_constrained func
report_tns -digits 3
report_wns -digits 3
write_db $build_dir/6_stitch.odb
