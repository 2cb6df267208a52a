# Post-route antenna stage

source flow/post_route.tcl

set antenna_step $::env(ANTENNA_STEP)
set ratio_limit 200.0
# The kit's deck counts diffusion of more than 0.16 um2 on a net as protection
set diffusion_floor 0.16

read_stage $build_dir/$::env(INPUT_ODB) slow
read_mode_sdc func
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer

proc dict_value {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# Read gate and diffusion areas from the LEF views
# The database keeps them only behind accessors that Tcl cannot call, so the pins' ANTENNAGATEAREA and ANTENNADIFFAREA are read from the LEF text.
set lef_files [concat [lsort [glob $platform/lef/*.lef]] [lsort [glob $sram_kit/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef]]]
set gate_area {}
set diffusion_area {}
foreach file $lef_files {
    set handle [open $file]
    set master ""
    set pin ""
    set gates {}
    set diffusions {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set gates $master/$pin [expr {[dict_value $gates $master/$pin 0.0] + $area}]
        } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set diffusions $master/$pin [expr {[dict_value $diffusions $master/$pin 0.0] + $area}]
        }
    }
    close $handle

    # Take each pin from the first view that has it, since the platform repeats the SRAM views
    dict for {key area} $gates {
        if {![dict exists $gate_area $key]} { dict set gate_area $key $area }
    }
    dict for {key area} $diffusions {
        if {![dict exists $diffusion_area $key]} { dict set diffusion_area $key $area }
    }
}
if {![dict size $gate_area] || ![dict exists $gate_area RM_IHPSG13_1P_512x64_c2_bm_bist/A_DIN\[24\]]} {
    stage_error "antenna: gate areas not read from the LEF views"
}

# Elements of a routed net: wires, vias and pins with their layers and boxes
# Each element is {bottom top x0 y0 x1 y1 pin}, layers as routing levels (Metal1 is 1). Vias join their two layers.
proc net_elements {net} {
    global dbu
    set elements {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    set top [[$via getTopLayer] getRoutingLevel]
                } else {
                    set bottom [[$shape getTechLayer] getRoutingLevel]
                    set top $bottom
                }
                lappend elements [list $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
            }
        }
    }
    foreach iterm [$net getITerms] {
        foreach {layer box} [iterm_boxes $iterm] {
            lappend elements [list $layer $layer {*}$box $iterm]
        }
    }
    return $elements
}

# Pin shapes of an instance terminal, placed
# Rotated instances (the pads) give the terminal's bounding box on its first layer.
proc iterm_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set outline [$inst getBBox]
    set x [$outline xMin]
    set y [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            set level [$layer getRoutingLevel]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch $orient {
                R0 { lappend boxes $level [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
                MX { lappend boxes $level [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
                MY { lappend boxes $level [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
                R180 { lappend boxes $level [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
                default {
                    set bbox [$iterm getBBox]
                    return [list $level [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
                }
            }
        }
    }
    return $boxes
}

# Root of an element in the union-find array
proc find_root {parents_name index} {
    upvar 1 $parents_name parents
    while {$parents($index) != $index} {
        set parents($index) $parents($parents($index))
        set index $parents($index)
    }
    return $index
}

# Antenna figures of each gate on a net, layer by layer as the metals are etched
# The layers are joined from the bottom up. At each layer, a gate's part of the net holds that layer's metal, its
# gates and any diffusion (a diode or a driver) joined through the layers so far. The layer's ratio is its metal
# area over the part's gate area, and 0 where diffusion is joined; the cumulative ratio adds them up, as the kit's
# deck does. The result is a list of {iterm gate_area joined cumulative collecting} for each gate, where joined
# is the layer at which diffusion first joins (0 if never) and collecting the layers that gathered area before it.
proc trace_net {net elements {top_level 5}} {
    global gate_area diffusion_area diffusion_floor dbu
    set count [llength $elements]
    array set parents {}
    for {set i 0} {$i < $count} {incr i} {
        set parents($i) $i
    }

    # Gates and diffusion among the pins
    set gates {}
    set diffusion {}
    set gate_of {}
    for {set i 0} {$i < $count} {incr i} {
        set iterm [lindex $elements $i 6]
        if {$iterm eq ""} continue
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $gate_area $key] && [$iterm isInputSignal]} {
            if {![dict exists $gate_of $iterm]} {
                dict set gate_of $iterm $i
                lappend gates $i
            }
        } elseif {[dict_value $diffusion_area $key 0.0] > $diffusion_floor} {
            lappend diffusion $i
        }
    }

    set results {}
    foreach index $gates {
        dict set results $index [list 0 0.0 {}]
    }
    for {set level 1} {$level <= $top_level} {incr level} {
        # Join the elements whose top layer is this one to everything active that they touch
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $elements $i] bottom top x0 y0 x1 y1
            if {$top != $level} continue
            for {set j 0} {$j < $count} {incr j} {
                lassign [lindex $elements $j] other_bottom other_top u0 v0 u1 v1
                if {$j == $i || $other_top > $level} continue
                if {$other_top < $bottom || $other_bottom > $top} continue
                if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} continue
                set a [find_root parents $i]
                set b [find_root parents $j]
                if {$a != $b} {
                    set parents($a) $b
                }
            }
        }

        # Sum this layer's metal, the gate area and the diffusion of each part
        set metal {}
        set gate_sum {}
        set protected {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $elements $i] bottom top x0 y0 x1 y1 iterm
            if {$bottom != $level || $top != $level || $iterm ne ""} continue
            set root [find_root parents $i]
            dict set metal $root [expr {[dict_value $metal $root 0.0] + ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        }
        foreach i $gates {
            set root [find_root parents $i]
            set iterm [lindex $elements $i 6]
            set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            dict set gate_sum $root [expr {[dict_value $gate_sum $root 0.0] + [dict get $gate_area $key]}]
        }
        foreach i $diffusion {
            dict set protected [find_root parents $i] 1
        }
        foreach i $gates {
            set root [find_root parents $i]
            lassign [dict get $results $i] joined cumulative collecting
            if {[dict exists $protected $root]} {
                if {!$joined} {
                    set joined $level
                }
            } else {
                set area [dict_value $metal $root 0.0]
                set cumulative [expr {$cumulative + $area / [dict get $gate_sum $root]}]
                if {$area > 0} {
                    lappend collecting $level
                }
            }
            dict set results $i [list $joined $cumulative $collecting]
        }
    }
    set report {}
    dict for {i result} $results {
        set iterm [lindex $elements $i 6]
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        lappend report [list $iterm [dict get $gate_area $key] {*}$result]
    }
    return $report
}

# Wires of one layer that a gate collects through the layers up to it
proc component_wires {elements iterm level} {
    set count [llength $elements]
    array set parents {}
    for {set i 0} {$i < $count} {incr i} {
        set parents($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $elements $i] bottom top x0 y0 x1 y1
        if {$top > $level} continue
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $elements $j] other_bottom other_top u0 v0 u1 v1
            if {$other_top > $level || $other_top < $bottom || $other_bottom > $top} continue
            if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} continue
            set a [find_root parents $i]
            set b [find_root parents $j]
            if {$a != $b} {
                set parents($a) $b
            }
        }
    }
    set root ""
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $elements $i 6] eq $iterm} {
            set root [find_root parents $i]
            break
        }
    }
    set wires {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $elements $i] bottom top x0 y0 x1 y1 pin
        if {$bottom == $level && $top == $level && $pin eq "" && [find_root parents $i] == $root} {
            lappend wires [list $x0 $y0 $x1 $y1]
        }
    }
    return $wires
}

# Trace every SRAM input and every standard-cell gate whose net may reach the ratio
# A standard-cell net is traced when its whole metal would reach a fifth of the ratio on its smallest gate, since
# no part of it can collect more than that.
proc trace_design {} {
    global block dbu gate_area ratio_limit
    set traced {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set smallest ""
        set macro 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $gate_area $key]} continue
            set area [dict get $gate_area $key]
            if {$smallest eq "" || $area < $smallest} { set smallest $area }
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$smallest eq ""} continue
        set elements [net_elements $net]
        if {!$macro} {
            set metal 0.0
            foreach element $elements {
                lassign $element bottom top x0 y0 x1 y1 iterm
                if {$bottom == $top && $iterm eq ""} {
                    set metal [expr {$metal + ($x1 - $x0) * ($y1 - $y0)}]
                }
            }
            if {$metal / $dbu / $dbu / $smallest < 0.2 * $ratio_limit} continue
        }
        foreach entry [trace_net $net $elements] {
            lappend traced [list [$net getName] {*}$entry]
        }
    }
    return $traced
}

# Write the traced gates, highest ratio first, and summarize them
# A gate breaks the stage's rule when it is traced at 90% of the ratio or more and its diffusion joins above its
# first collecting layer; the trace reads up to 5% under the kit's deck (199.6 against 210.0 at bank 3's
# A_DIN[24]).
proc breaks_rule {joined cumulative collecting} {
    global ratio_limit
    if {$cumulative < 0.9 * $ratio_limit} {
        return 0
    }
    return [expr {!$joined || ![llength $collecting] || $joined > [lindex $collecting 0]}]
}

proc write_trace {traced file} {
    set macro_pins 0
    set breaking 0
    set joined_counts {}
    set report [open $file w]
    foreach entry [lsort -real -decreasing -index 4 $traced] {
        lassign $entry name iterm area joined cumulative collecting
        set inst [$iterm getInst]
        set macro [[$inst getMaster] isBlock]
        if {$macro} {
            incr macro_pins
            dict incr joined_counts $joined
        }
        set breaks [breaks_rule $joined $cumulative $collecting]
        incr breaking $breaks
        puts $report [format "%-4s %7.1f  joined %d  collecting %-8s gate %.4f  %s/%s  %s%s" [expr {$macro ? "sram" : "cell"}] \
            $cumulative $joined [join $collecting ,] $area [$inst getName] [[$iterm getMTerm] getName] $name [expr {$breaks ? "  BREAKS" : ""}]]
    }
    close $report
    puts "Antenna trace: [llength $traced] gates traced, $macro_pins SRAM inputs"
    foreach joined [lsort -integer [dict keys $joined_counts]] {
        puts "Antenna trace: [dict get $joined_counts $joined] SRAM inputs with diffusion joined at layer $joined"
    }
    puts "Antenna trace: $breaking gates break the rule"
    return $breaking
}

if {$antenna_step eq "trace"} {
    set breaking [write_trace [trace_design] $build_dir/$::env(ANTENNA_REPORT)]
    if {$breaking} {
        stage_error "antenna: $breaking gates traced at 90% of the ratio or more with diffusion joined above ($::env(ANTENNA_REPORT))"
    }
    log_time "done"
}

# Rows of the core keyed by their lower edge, with the site spans taken in each
proc row_map {} {
    global block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

proc taken_spans {} {
    global block
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL CORE_SPACER CORE_TIEHIGH CORE_TIELOW} \
                || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc span_free {spans x0 x1} {
    foreach span $spans {
        lassign $span u0 u1
        if {$u0 < $x1 && $u1 > $x0} {
            return 0
        }
    }
    return 1
}

# Site for a diode whose pin must lie under a given track
# The candidates are the rows within a depth of a reference line, on one side of it (a macro's pin edge) or on both
# (a cell's row), and up to a reach of sites either side of the track. Each costs its distance from the line plus a cost for
# each site aside, and the cheapest free one is taken. Returns {x y orient} or an empty list.
proc diode_site {track_x line_y side depth aside_cost reach} {
    global rows taken diode_width diode_height diode_pin_offset
    set candidates {}
    dict for {y row_list} $rows {
        switch -- $side {
            above { set distance [expr {$y - $line_y}] }
            below { set distance [expr {$line_y - ($y + $diode_height)}] }
            default { set distance [expr {abs($y - $line_y)}] }
        }
        if {$distance < 0 || $distance > $depth} continue
        foreach row $row_list {
            lassign $row row_x0 row_x1 orient site
            set base [expr {$row_x0 + round(double($track_x - $diode_pin_offset - $row_x0) / $site) * $site}]
            for {set shift -$reach} {$shift <= $reach} {incr shift} {
                set x [expr {$base + $shift * $site}]
                if {$x < $row_x0 || $x + $diode_width > $row_x1} continue
                lappend candidates [list [expr {$distance + abs($shift) * $aside_cost}] $x $y $orient]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost x y orient
        if {![span_free [dict_value $taken $y {}] $x [expr {$x + $diode_width}]]} continue
        dict lappend taken $y [list $x [expr {$x + $diode_width}]]
        return [list $x $y $orient]
    }
    puts "Antenna: none of [llength $candidates] sites free near [expr {$track_x / $::dbu}] [expr {$line_y / $::dbu}]"
    return {}
}

if {$antenna_step eq "place"} {
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set diode_width [$diode_master getWidth]
    set diode_height [$diode_master getHeight]
    # The diode's pin is widest 0.68 um from its left edge
    set diode_pin_offset [expr {round(0.68 * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]

    remove_fillers
    set before [cell_states]
    set traced [trace_design]
    write_trace $traced $build_dir/$::env(ANTENNA_REPORT)

    # Free the halos
    # The halos kept the placer's cells off the macros' pin edges. The diodes go there, each under its own pin's
    # track, and no later step places cells, so the halos' blockages are taken out. The keep-out's stays.
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set outline [$inst getBBox]
            if {[$box xMin] <= [$outline xMin] && [$box xMax] >= [$outline xMax] && [$box yMin] <= [$outline yMin] && [$box yMax] >= [$outline yMax]} {
                odb::dbBlockage_destroy $blockage
                break
            }
        }
    }
    set rows [row_map]
    set taken [taken_spans]

    # Find the nets with an SRAM input whose diffusion joins above Metal2
    # Every SRAM input of such a net takes part, because the whole net is routed again.
    set class_nets {}
    foreach entry $traced {
        lassign $entry name iterm area joined cumulative collecting
        if {[[[$iterm getInst] getMaster] isBlock] && ($joined < 1 || $joined > 2)} {
            dict set class_nets $name 1
        }
    }

    # Move the diode of each of their SRAM inputs to the rows under its pin
    set moved 0
    set added 0
    set assigned {}
    foreach entry $traced {
        lassign $entry name iterm area joined cumulative collecting
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![dict exists $class_nets $name]} continue
        lassign [lindex [iterm_boxes $iterm] 1] x0 y0 x1 y1
        set track_x [expr {($x0 + $x1) / 2}]
        set outline [$inst getBBox]
        if {abs($y0 - [$outline yMin]) < abs($y1 - [$outline yMax])} {
            set edge_y [$outline yMin]
            set side below
        } else {
            set edge_y [$outline yMax]
            set side above
        }
        # A site aside costs more than the whole halo, so the diodes stack under their tracks before they move aside
        set site [diode_site $track_x $edge_y $side $halo [expr {2 * $halo}] 4]
        if {![llength $site]} {
            stage_error "antenna: no site for a diode at [$inst getName]/[[$iterm getMTerm] getName]"
        }

        # Take the nearest diode of the global route stage on the net, or add one
        set diode ""
        set nearest ""
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {![string match sram_diode_* [$other_inst getName]] || [dict exists $assigned [$other_inst getName]]} continue
            lassign [$other_inst getLocation] dx dy
            set distance [expr {abs($dx - $track_x) + abs($dy - $edge_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set diode $other_inst
            }
        }
        if {$diode eq ""} {
            set diode [odb::dbInst_create $block $diode_master antenna_diode_$added]
            [$diode findITerm A] connect [$iterm getNet]
            incr added
        } else {
            incr moved
        }
        dict set assigned [$diode getName] 1
        lassign $site x y orient
        $diode setPlacementStatus PLACED
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
    }
    puts "Antenna: [dict size $class_nets] nets, $moved SRAM input diodes moved to their pins, $added added"

    # Add a diode beside each standard-cell gate that breaks the rule
    # The diode goes in the nearest free site whose pin lies under the gate pin's track, so that a Metal2 wire
    # along the track joins them. A site aside costs two rows, because a diode beside the gate in its own row is
    # joined across on Metal3 (seen on one scan enable input that read 202 after its first diode).
    set gate_diodes 0
    foreach entry $traced {
        lassign $entry name iterm area joined cumulative collecting
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![breaks_rule $joined $cumulative $collecting]} continue
        set box [$iterm getBBox]
        set site [diode_site [expr {([$box xMin] + [$box xMax]) / 2}] [[$inst getBBox] yMin] both [expr {round(8 * $diode_height)}] [expr {2 * $diode_height}] 40]
        if {![llength $site]} {
            stage_error "antenna: no site for a diode at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set diode [odb::dbInst_create $block $diode_master antenna_gate_$gate_diodes]
        [$diode findITerm A] connect [$iterm getNet]
        lassign $site x y orient
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts [format "Antenna: %s/%s traced at %.1f, diffusion joined at layer %d, diode added" \
            [$inst getName] [[$iterm getMTerm] getName] $cumulative $joined]
        incr gate_diodes
    }
    puts "Antenna: $gate_diodes standard-cell gates given a diode"
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    check_placement -verbose

    # Take the wires off the diodes' nets
    set changed [changed_pin_nets $before]
    set rerouted 0
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "Antenna: $rerouted nets to reroute"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

# Add a diode under the collecting wire of each gate that still breaks the rule once routed
# The first diode of such a gate found no free site under its pin's track, and the router joined it across on
# Metal3. The routed wire that the gate collects on its first collecting layer is known now, so the new diode
# goes in a free site whose pin lies under a vertical stretch of that wire, nearest the gate, and the net is
# routed again.
if {$antenna_step eq "gates"} {
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set diode_width [$diode_master getWidth]
    set diode_height [$diode_master getHeight]
    set diode_pin_offset [expr {round(0.68 * $dbu)}]

    remove_fillers
    set before [cell_states]
    set rows [row_map]
    set taken [taken_spans]
    set added 0
    foreach entry [trace_design] {
        lassign $entry name iterm area joined cumulative collecting
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![breaks_rule $joined $cumulative $collecting]} continue
        set net [$iterm getNet]
        set level [lindex $collecting 0]
        set box [$iterm getBBox]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Sites whose diode pin lies under a vertical stretch of the wire, nearest the gate first
        set candidates {}
        foreach wire [component_wires [net_elements $net] $iterm $level] {
            lassign $wire x0 y0 x1 y1
            if {$y1 - $y0 <= $x1 - $x0} continue
            set track_x [expr {($x0 + $x1) / 2}]
            dict for {y row_list} $rows {
                if {$y1 < $y + round(1.5 * $dbu) || $y0 > $y + round(2.3 * $dbu)} continue
                foreach row $row_list {
                    lassign $row row_x0 row_x1 orient site
                    set x [expr {$row_x0 + round(double($track_x - $diode_pin_offset - $row_x0) / $site) * $site}]
                    if {$x < $row_x0 || $x + $diode_width > $row_x1} continue
                    lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $orient]
                }
            }
        }
        set site {}
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate cost x y orient
            if {[span_free [dict_value $taken $y {}] $x [expr {$x + $diode_width}]]} {
                dict lappend taken $y [list $x [expr {$x + $diode_width}]]
                set site [list $x $y $orient]
                break
            }
        }
        if {![llength $site]} {
            puts "Antenna: no free site under the wire that [$inst getName]/[[$iterm getMTerm] getName] collects, nearest site to the pin taken"
            set site [diode_site $gate_x [[$inst getBBox] yMin] both [expr {round(8 * $diode_height)}] [expr {2 * $diode_height}] 40]
        }
        if {![llength $site]} {
            stage_error "antenna: no site for a diode at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set diode [odb::dbInst_create $block $diode_master antenna_wire_$added]
        [$diode findITerm A] connect $net
        lassign $site x y orient
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts [format "Antenna: %s/%s traced at %.1f, collecting on layer %d, diode under its wire at %.2f %.2f" \
            [$inst getName] [[$iterm getMTerm] getName] $cumulative $level [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr added
    }
    puts "Antenna: $added diodes added under collecting wires"
    global_connect
    check_placement -verbose
    set rerouted 0
    foreach net [changed_pin_nets $before] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "Antenna: $rerouted nets to reroute"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}

# Repair the slew and capacitance that the diodes added
# The diodes at the SRAM pins and the new ones load their nets, and on the trial of this stage 14 SRAM inputs of
# bank 9 rose to 0.62 ns against their limit of 0.5952 ns and the BIST address register's bit 2 drove 358 fF
# against 300 fF at slow. The trim's edits repair them on the extracted routes: a buffer beside each SRAM input
# over 85% of its limit, which takes the pin's diode along, and a strong buffer beside the driver of each
# standard-cell net over 90% of the slew limit or over its capacitance limit.
if {$antenna_step eq "electrical"} {
    remove_fillers
    set before [cell_states]
    load_parasitics slow
    report_figures "antenna before the electrical repair"

    # Buffer the SRAM inputs, and move each one's diode to its new net
    set macro_nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set macro_nets $iterm [$iterm getNet]
            }
        }
    }
    lassign [buffer_macro_inputs antenna 0.85] buffered unslewed
    puts "Macro inputs: $buffered pins buffered, $unslewed pins without a slew (held constant)"
    set halo [expr {round($macro_halo * $dbu)}]
    dict for {iterm old_net} $macro_nets {
        set net [$iterm getNet]
        if {$net eq $old_net} continue
        set box [$iterm getBBox]
        set nearest ""
        set diode ""
        foreach other [$old_net getITerms] {
            if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
            set other_box [$other getBBox]
            set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
            if {$distance <= $halo && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
                set diode $other
            }
        }
        if {$diode ne ""} {
            $diode disconnect
            $diode connect $net
        }
    }

    # Buffer the standard-cell nets over their slew or capacitance limit
    estimate_nets [changed_pin_nets $before]
    buffer_slow_nets antenna include

    legalize_buffers $before
    set rerouted [unroute_nets [changed_pin_nets $before]]
    lassign [count_changed_cells $before] added resized
    puts "Antenna: $added buffers added, $rerouted nets to reroute"
    report_figures "antenna after the electrical repair"
    write_db $build_dir/$::env(OUTPUT_ODB)
    log_time "done"
}
