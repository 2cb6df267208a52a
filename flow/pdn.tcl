# Power grid stage

source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/3_scan.odb
read_mode_sdc func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring on TopMetal1 and TopMetal2 takes its supply from the core pads on every side.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $grid_ring_width -spacings $grid_ring_spacing \
    -core_offsets $grid_ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -macro -name sram_grid -cells [list $sram_bank $sram_pilot] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Lift the keep-out's TopMetal1 blockage while the grid is built
# pdngen stops straps at a routing blockage, but the TopMetal1 straps must run through the keep-out like the TopMetal2 ones.
lassign [keepout_box] ko_x0 ko_y0 ko_x1 ko_y1
set top1_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top1_layer && [$box xMin] == $ko_x0 && [$box yMin] == $ko_y0} {
        odb::dbObstruction_destroy $obstruction
    }
}
pdngen
odb::dbObstruction_create $block $top1_layer $ko_x0 $ko_y0 $ko_x1 $ko_y1

# Pad straps
# The supply pads carry VDD and VSS in their ring rails, which pdngen does not reach from the core ring. Each core supply pad
# therefore gets a strap from its rail to its ring, on the layer that crosses the other ring without touching it, with
# TopVia2 arrays where the strap changes layer.
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(2.0 * $dbu)}]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Side of a pad and a box from distances along the side and depths from the die edge
proc pad_side {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    if {[$box yMax] <= [$core yMin]} { return south }
    return north
}
proc side_box {side inst along0 along1 depth0 depth1} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    switch $side {
        south { return [list [expr {[$box xMin] + $along0}] [expr {[$die yMin] + $depth0}] [expr {[$box xMin] + $along1}] [expr {[$die yMin] + $depth1}]] }
        north { return [list [expr {[$box xMin] + $along0}] [expr {[$die yMax] - $depth1}] [expr {[$box xMin] + $along1}] [expr {[$die yMax] - $depth0}]] }
        west { return [list [expr {[$die xMin] + $depth0}] [expr {[$box yMin] + $along0}] [expr {[$die xMin] + $depth1}] [expr {[$box yMin] + $along1}]] }
        east { return [list [expr {[$die xMax] - $depth1}] [expr {[$box yMin] + $along0}] [expr {[$die xMax] - $depth0}] [expr {[$box yMin] + $along1}]] }
    }
}
proc via_array {swire via pitch box} {
    lassign $box x0 y0 x1 y1
    set margin $pitch
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

set pad_outer [um [expr {$seal_offset + $bondpad_size}]]
set side_core_depth [dict create \
    south [expr {[$core yMin] - [[$block getDieArea] yMin]}] \
    north [expr {[[$block getDieArea] yMax] - [$core yMax]}] \
    west [expr {[$core xMin] - [[$block getDieArea] xMin]}] \
    east [expr {[[$block getDieArea] xMax] - [$core xMax]}]]
set strap_inset [um [expr {($pad_width - $pad_strap_width) / 2.0}]]
set strap_end [um [expr {$pad_width - ($pad_width - $pad_strap_width) / 2.0}]]
foreach {net_name pad_master pin_type} {VDD sg13g2_IOPadVdd POWER VSS sg13g2_IOPadVss GROUND} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $pin_type
    $bterm setIoType INOUT
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} continue
        set side [pad_side $inst]
        set depth_core [dict get $side_core_depth $side]
        set inner_ring [list [expr {$depth_core - [um [expr {$grid_ring_offset + $grid_ring_width}]]}] [expr {$depth_core - [um $grid_ring_offset]}]]
        set outer_ring [list [expr {[lindex $inner_ring 0] - [um [expr {$grid_ring_spacing + $grid_ring_width}]]}] [expr {[lindex $inner_ring 0] - [um $grid_ring_spacing]}]]
        set horizontal_ring [expr {$side in {south north}}]
        if {$net_name eq "VDD"} {
            set rail $pad_vdd_rail
            set ring $outer_ring
            set strap_layer $top2
        } else {
            set rail $pad_vss_rail
            set ring $inner_ring
            set strap_layer [expr {$horizontal_ring ? $top1 : $top2}]
        }
        set rail_box [side_box $side $inst $strap_inset $strap_end \
            [expr {$pad_outer + [um [lindex $rail 0]]}] [expr {$pad_outer + [um [lindex $rail 1]]}]]
        set ring_box [side_box $side $inst $strap_inset $strap_end {*}$ring]
        set strap [side_box $side $inst $strap_inset $strap_end [expr {$pad_outer + [um [lindex $rail 0]]}] [lindex $ring 1]]
        odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE

        # Join the strap to the ring and to the pad rail where the layers differ
        set ring_layer [expr {$horizontal_ring ? $top2 : $top1}]
        if {$strap_layer ne $ring_layer} {
            via_array $swire $top_via $via_pitch $ring_box
        }
        if {$net_name eq "VSS" && $strap_layer eq $top2} {
            via_array $swire $top_via $via_pitch $rail_box
        }

        # Terminal on the pad rail, where the supply enters
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $strap_layer {*}$rail_box
        $bpin setPlacementStatus FIRM
    }
}

# Check the grid
check_supplies
check_grid

write_db $build_dir/4_pdn.odb
