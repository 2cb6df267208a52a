# Floorplan and scan check

source flow/settings.tcl

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/5_place.odb"}]
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc report {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# Check the utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $core_utilization}]
report utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% of the core, target %.0f%% +-1" $utilization $target]
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
report core_aspect [expr {$aspect <= 1.2}] [format "%.3f, at most 1.2" $aspect]

# Check the keep-out
set row_site [[lindex [$block getRows] 0] getSite]
set side [expr {[$row_site getWidth] * round([$core dx] * $keepout_fraction / [$row_site getWidth])}]
set keepout [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_list [$blockage getBBox]] $keepout]} { set placement_blocked 1 }
}
report keepout_placement $placement_blocked "hard placement blockage over [um $side] um square in the northeast corner"
set routing_open {}
foreach layer_name [list Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1] {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_list $box] $keepout]} { set found 1 }
    }
    if {!$found} { lappend routing_open $layer_name }
}
report keepout_routing [expr {![llength $routing_open]}] \
    [expr {[llength $routing_open] ? "no routing blockage on $routing_open" : "routing blockage on Metal1 to TopMetal1"}]
set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_list [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlap [box_list [$row getBBox]] $keepout]} { lappend inside "row [$row getName]" }
}
report keepout_empty [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] objects inside, first [lrange $inside 0 4]" : "no cell, macro or row inside"}]
set low_straps 0
set top_straps {TopMetal1 0 TopMetal2 0}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || ![overlap [box_list $box] $keepout]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {TopMetal1 TopMetal2}} {
                dict incr top_straps $layer
            } else {
                incr low_straps
            }
        }
    }
}
report keepout_straps [expr {!$low_straps && [dict get $top_straps TopMetal1] && [dict get $top_straps TopMetal2]}] \
    "[dict get $top_straps TopMetal1] TopMetal1 and [dict get $top_straps TopMetal2] TopMetal2 straps cross it, $low_straps supply shapes below"

# Check the pad sides against the interface document
proc pad_side {box} {
    set core [[ord::get_db_block] getCoreArea]
    if {[lindex $box 2] <= [$core xMin]} { return west }
    if {[lindex $box 0] >= [$core xMax]} { return east }
    if {[lindex $box 3] <= [$core yMin]} { return south }
    if {[lindex $box 1] >= [$core yMax]} { return north }
    return core
}
set document [open doc/interface.rst]
set text [read $document]
close $document
set pins_section [string range $text [string first "Pins\n----" $text] [string first "Clocks and timing" $text]]
set wrong {}
set checked 0
foreach {-> pin direction side} [regexp -all -inline {\* - ``([^`]+)``\n\s+- (\w+)\n\s+- (\w+)} $pins_section] {
    set base [regsub {\[.*\]} $pin {}]
    foreach bterm [$block getBTerms] {
        if {[regsub {\[.*\]} [$bterm getName] {}] ne $base} continue
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
        }
        incr checked
        if {$pad eq "" || [pad_side [box_list [$pad getBBox]]] ne $side} {
            lappend wrong "[$bterm getName] ([expr {$pad eq "" ? "no pad" : [pad_side [box_list [$pad getBBox]]]}], not $side)"
        }
    }
}
report pad_sides [expr {$checked == 54 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 4]" : "$checked signal pads on their sides"}]
set supply_counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict incr supply_counts "[pad_side [box_list [$inst getBBox]]] $master"
    }
}
set thin {}
foreach side {west east south north} {
    foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
        if {![dict exists $supply_counts "$side $master"]} { lappend thin "$side lacks $master" }
    }
}
report supply_pads [expr {![llength $thin]}] \
    [expr {[llength $thin] ? [join $thin {, }] : "every side has VDD, VSS, IOVDD and IOVSS pads"}]

# Check the macro orientation
# A macro's pins are on its bottom edge in R0 and its top edge in MX, and that edge must look onto two halos of free core.
set turned {}
foreach inst $macros {
    set box [$inst getBBox]
    set depth [expr {round(2 * $macro_halo * $dbu)}]
    switch [$inst getOrient] {
        R0 { set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        MX { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
        default { lappend turned "[$inst getName] [$inst getOrient]"; continue }
    }
    set blocked [expr {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]}]
    foreach other $macros {
        if {$other ne $inst && [overlap $front [box_list [$other getBBox]]]} { set blocked 1 }
    }
    if {$blocked} { lappend turned "[$inst getName] [$inst getOrient]" }
}
report macro_orientation [expr {[llength $macros] == 12 && ![llength $turned]}] \
    [expr {[llength $turned] ? "pins facing a macro or the core edge: [lrange $turned 0 3]" : "[llength $macros] macros face the band or a channel"}]

# Check the routing layers
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} { lappend high_pins [$bterm getName] }
        }
    }
}
set settings_ok [expr {$signal_bottom_layer eq "Metal1" && $signal_top_layer eq "TopMetal1" && $power_only_layers eq "TopMetal2"}]
report routing_layers [expr {$settings_ok && ![llength $high_pins]}] \
    "signals $signal_bottom_layer to $signal_top_layer, power only on $power_only_layers, [llength $high_pins] signal pins above TopMetal1"

# Check the scan replacement
set plain {}
set scanned 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} { incr scanned }
    if {$master eq $clock_gate_master} { incr gates }
    if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
}
report scan_flops [expr {$scanned > 0 && ![llength $plain]}] "$scanned scan flops, [llength $plain] plain flops"
report clock_gates [expr {$gates > 0}] "$gates $clock_gate_master with test enable"

# Check the scan chains
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
            lappend loads {*}[net_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc clock_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        if {[string match *u_sample_clock_mux* [$inst getName]]} { return sample }
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [expr {[$net getName] eq "core_clk_core" ? "core" : [$inst getName]}]
        }
        set inputs [$inst findITerm CLK]
        if {$inputs eq "NULL"} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
            }
        }
        if {[llength $inputs] != 1} { return logic }
        set net [[lindex $inputs 0] getNet]
    }
}
proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return none
}

# Net behind any buffers that drive a net
proc buffered_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set stitched 0
set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net ne "NULL" && [driver_master $net] ne "sg13g2_tielo"} { incr stitched }
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain($inst) in {sample core}} { lappend chain_flops $inst }
}
if {!$stitched} {
    puts "SKIP scan_chains            no scan input is stitched yet"
} else {
    # Trace each chain from its scan-in pad
    set lengths {}
    set broken {}
    set on_chain {}
    set missing_latches {}
    set bad_latches {}
    set latch_count 0
    set stage1_ends {}
    set out_nets {}
    set test_mode_net [$block findNet test_mode_core]
    for {set k 0} {$k < 16} {incr k} {
        lappend out_nets [[[$block findInst u_pad_soft_data_$k.u_pad] findITerm c2p] getNet]
    }
    for {set k 0} {$k < 16} {incr k} {
        set in_name [expr {$k < 8 ? "sample_i_$k" : "sample_q_[expr {$k - 8}]"}]
        set net [[[$block findInst u_pad_$in_name.u_pad] findITerm p2c] getNet]
        set gate NULL
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_and2_* [[$inst getMaster] getName]] && [buffered_source [[$inst findITerm B] getNet]] eq $test_mode_net} { set gate $inst }
        }
        if {$gate eq "NULL"} {
            lappend broken "chain $k scan input not gated by test_mode"
            lappend lengths 0
            continue
        }
        set net [[$gate findITerm X] getNet]
        set flops {}
        set latch NULL
        set previous NULL
        set end NULL
        while {1} {
            set next {}
            foreach iterm [net_loads $net] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {($master in $scan_masters && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D") || ([string match sg13g2_mux2_* $master] && $pin eq "A1" && [[[$iterm getInst] findITerm X] getNet] in $out_nets)} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                lappend broken "chain $k after [llength $flops] flops ([llength $next] scan loads)"
                break
            }
            set inst [[lindex $next 0] getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} {
                set end $inst
                break
            }
            if {$master eq "sg13g2_dllrq_1"} {
                set latch $inst
                incr latch_count
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {$previous ne "NULL" && $domain($previous) ne $domain($inst)} {
                if {$latch eq "NULL"} {
                    lappend missing_latches "chain $k at [$inst getName]"
                } elseif {[[$latch findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet] || [driver_master [[$latch findITerm RESET_B] getNet]] ne "sg13g2_tiehi"} {
                    lappend bad_latches [$latch getName]
                }
            }
            set latch NULL
            lappend flops $inst
            dict set on_chain $inst 1
            set previous $inst
            set net [[$inst findITerm Q] getNet]
        }
        lappend lengths [llength $flops]
        if {$end ne "NULL"} {
            if {[[$end findITerm X] getNet] ne [lindex $out_nets $k]} { lappend broken "chain $k ends off soft_data\[$k\]" }
        }
        if {[llength $flops] && [string match *u_stage1* [[lindex $flops end] getName]]} {
            lappend stage1_ends "chain $k"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    report scan_chains [expr {![llength $broken]}] \
        [expr {[llength $broken] ? "[llength $broken] broken: [lrange $broken 0 3]" : "16 chains from the sample pads to the soft_data pads"}]
    report scan_balance [expr {$longest > 0 && $longest - $shortest <= 0.02 * $longest}] \
        [format "%d to %d flops, %.2f%% spread, at most 2%%" $shortest $longest [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]]
    set off_chain [lmap inst $chain_flops { expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]} }]
    report scan_coverage [expr {![llength $off_chain]}] \
        "[dict size $on_chain] of [llength $chain_flops] core and sample scan flops on a chain[expr {[llength $off_chain] ? ", first missing [lrange $off_chain 0 2]" : ""}]"
    report scan_lockup [expr {![llength $missing_latches] && ![llength $bad_latches]}] \
        "$latch_count lockup latches, [llength $missing_latches] crossings without one, [llength $bad_latches] wired wrong[expr {[llength $missing_latches] ? ", first [lindex $missing_latches 0]" : ""}]"
    set untied {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && $domain($inst) ni {sample core}} {
            if {[driver_master [[$inst findITerm SCE] getNet]] ne "sg13g2_tielo"} { lappend untied [$inst getName] }
        }
    }
    report scan_tap_tied [expr {![llength $untied]}] \
        "[llength $untied] flops off the sample and core trees with a live scan enable[expr {[llength $untied] ? ", first [lrange $untied 0 2]" : ""}]"
    report scan_chain_ends [expr {![llength $stage1_ends]}] \
        [expr {[llength $stage1_ends] ? "synchronizer first stage at the end of [join $stage1_ends {, }]" : "no chain ends on a synchronizer first stage"}]
}

if {$failures} {
    puts "check_floorplan: FAILED, $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
