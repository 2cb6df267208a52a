# Session setup for the flow stages

set_thread_count $::env(NUM_CORES)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)

# Read a database with the slow and fast views
# A session that repairs or judges one corner loads that corner alone, because with both loaded OpenSTA gives a generated clock the latency of one corner against data of the other, so the soft-bit port reads several ns wrong.
proc read_stage {odb {corners {slow fast}}} {
    read_db $odb
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    source $::platform/setRC.tcl

    # Keep the synthesis don't-use list in every stage
    set_dont_use [get_lib_cells [lmap cell $::env(DONT_USE_CELLS) { string cat */ $cell }]]
}

proc stage_error {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# Read one mode's constraints and stop on any name that matches nothing
proc read_mode_sdc {mode} {
    tee -variable messages -quiet [list read_sdc flow/sdc/$mode.sdc]
    puts $messages
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $unmatched]} {
        stage_error "$mode.sdc: [join $unmatched {; }]"
    }
}

# Stop on endpoints that no constraint reaches
# A port that carries a generated clock is the clock itself, not an endpoint, and a scan input with no net waits for the chain stitching.
proc check_constrained {mode} {
    tee -variable messages -quiet { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }
    puts $messages
    if {[string trim $messages] ne ""} {
        stage_error "$mode constraints: clocking faults, see above"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    tee -variable messages -quiet { check_setup -verbose -unconstrained_endpoints }
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set floating [string map {\\ {}} [$inst getName]]/SCD 1
        }
    }
    set open {}
    set unstitched 0
    foreach line [split $messages "\n"] {
        if {![regexp {^  (\S+)$} $line -> endpoint] || $endpoint in $clock_ports} continue
        if {[dict exists $floating $endpoint]} {
            incr unstitched
            continue
        }
        lappend open $endpoint
    }
    if {$unstitched} {
        puts "Constraints: $unstitched scan inputs wait for chain stitching"
    }
    if {[llength $open]} {
        puts $messages
        stage_error "$mode constraints leave [llength $open] endpoints untimed, first [lrange $open 0 9]"
    }
    puts "Constraints: $mode has no untimed endpoint"
}

# Stop on supply pins that reach no net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        stage_error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

# Stop on a grid that does not reach its pads and macros
# The cells are not legalized before detailed placement, so the check covers the grid and the fixed instances.
proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {tee -variable messages -quiet [list check_power_grid -net $net -floorplanning]} error]} {
            puts $messages
            stage_error "$net grid check failed: $error"
        }
        puts $messages
        if {[regexp {WARNING|ERROR} $messages]} {
            stage_error "$net grid is not connected, see above"
        }
        puts "Grid: $net connected"
    }
}

# Keep-out box in database units
proc keepout_box {} {
    global keepout_fraction
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set side [expr {[$site getWidth] * round(([$core xMax] - [$core xMin]) * $keepout_fraction / [$site getWidth])}]
    return [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
}

# Routing layers that carry signals
proc signal_layers {} {
    global signal_bottom_layer signal_top_layer
    set layers {}
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $signal_bottom_layer} { set inside 1 }
        if {$inside} { lappend layers [$layer getName] }
        if {[$layer getName] eq $signal_top_layer} break
    }
    return $layers
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Stop on a macro that is outside the core, off the grid, overlapping, in the keep-out or turned away from free space
# The pin edge must look onto at least two halos of free core, which is the band or a register channel.
proc check_macros {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set keepout [keepout_box]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set bbox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[boxes_overlap $bbox $keepout]} {
            lappend faults "$name lies in the keep-out"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set obox [$other getBBox]
            if {[boxes_overlap $bbox [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        set orient [$inst getOrient]
        set depth [expr {round(2 * $macro_halo * $dbu)}]
        if {$orient eq "R0"} {
            set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        } elseif {$orient eq "MX"} {
            set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        } else {
            lappend faults "$name has orientation $orient, not R0 or MX"
            continue
        }
        if {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]} {
            lappend faults "$name faces its pins to the core edge"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[boxes_overlap $front [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
                lappend faults "$name faces its pins to [$other getName]"
            }
        }
    }
    foreach fault $faults { puts "MACRO ERROR: $fault" }
    if {[llength $faults]} { stage_error "[llength $faults] macro placement faults" }
    puts "Macros: [llength $macros] placed legally"
}

# Stop on an instance in the keep-out
proc check_keepout {} {
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [keepout_box]]} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} {
        stage_error "[llength $inside] instances in the keep-out, first [lrange $inside 0 4]"
    }
    puts "Keep-out: empty"
}

# Remove the rows under the keep-out
proc cut_keepout_rows {} {
    set block [ord::get_db_block]
    lassign [keepout_box] ko_x0 ko_y0 ko_x1 ko_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $ko_x0 $ko_y0 $ko_x1 $ko_y1]]} continue
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set sites [expr {($ko_x0 - $x0) / [$site getWidth]}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}
