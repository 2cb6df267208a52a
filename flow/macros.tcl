# Macro placement

# Find the macros by master and order them by their generate index
proc macro_index {inst} {
    if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
        stage_error "macro [$inst getName] has no index in its name"
    }
    return $index
}
set banks {}
set pilots {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $sram_bank} {
        dict set banks [macro_index $inst] $inst
    } elseif {$name eq $sram_pilot} {
        dict set pilots [macro_index $inst] $inst
    }
}
puts "Macros: [dict size $banks] banks, [dict size $pilots] pilot macros"

# Derive the channel width
# A register channel holds its cell rows or the nets that run west along it, whichever is wider, between two halos.
set channel_pitch 0.0
foreach layer $channel_layers {
    set channel_pitch [expr {$channel_pitch + [[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
}
set channel_pitch [expr {$channel_pitch / [llength $channel_layers]}]
set wire_span [expr {$channel_nets * $channel_pitch / ([llength $channel_layers] * $channel_track_use)}]
set cell_span [expr {$channel_cell_rows * $row_height}]
set channel [expr {2 * $macro_halo + max($wire_span, $cell_span)}]
set channel [expr {$row_height * ceil($channel / $row_height)}]
puts [format "Macros: channel %.2f um (wires %.1f, cells %.1f, halos %.0f)" $channel $wire_span $cell_span $macro_halo]

# Stack geometry
set bank_master [[ord::get_db] findMaster $sram_bank]
set macro_height [expr {[$bank_master getHeight] / double($dbu)}]
set west_strip $channel
set row_gap $macro_halo
proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
}
proc snap_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + $row_height * floor(($y - $core_y0) / $row_height + 1e-6)}]
}
set south_outer_y $core_y0
set south_inner_y [snap_y [expr {$core_y0 + $macro_height + $channel}]]
set north_outer_y [snap_y [expr {$core_y1 - $macro_height}]]
set north_middle_y [snap_y [expr {$north_outer_y - $channel - $macro_height}]]
# N1 and N2 stand back to back with wells on both facing edges. N1 keeps the PWell width between wells of different
# nets below N2, and leaves the row grid when the row below would give less.
set north_inner_y [snap_y [expr {$north_middle_y - $macro_height}]]
set well_limit [expr {round(($north_middle_y - $macro_height - $macro_well_gap) * $dbu) / double($dbu)}]
set north_inner_y [expr {min($north_inner_y, $well_limit)}]
set band_height [expr {$north_inner_y - ($south_inner_y + $macro_height)}]
puts [format "Macros: central band %.1f um high" $band_height]
if {$band_height < 4 * $macro_halo} {
    stage_error "central band too low for the logic: $band_height um"
}

# Rows: name, y, orientation, then banks and pilots from west to east
# R0 has the pins on the bottom edge, MX on the top edge.
set macro_rows [list \
    N3 $north_outer_y R0 {bank 4 bank 5} \
    N2 $north_middle_y MX {bank 2 bank 3} \
    N1 $north_inner_y R0 {bank 0 bank 1} \
    S1 $south_inner_y MX {bank 6 bank 7 pilot 0} \
    S2 $south_outer_y MX {bank 8 bank 9 pilot 1}]

# Place each row from the west strip eastwards
set keepout_west [expr {[lindex [keepout_box] 0] / double($dbu)}]
foreach {row y orient members} $macro_rows {
    set x [expr {$core_x0 + $west_strip}]
    set east_limit [expr {$row in {N1 N2 N3} ? $keepout_west - $macro_halo : $core_x1}]
    foreach {kind index} $members {
        set pool [expr {$kind eq "bank" ? $banks : $pilots}]
        set master [[ord::get_db] findMaster [expr {$kind eq "bank" ? $sram_bank : $sram_pilot}]]
        set width [expr {[$master getWidth] / double($dbu)}]
        set x [snap_x $x]
        if {[dict exists $pool $index]} {
            set inst [dict get $pool $index]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            puts [format "Macros: %s %d in %s at (%.2f, %.2f) %s" $kind $index $row $x $y $orient]
        }
        set x [expr {$x + $width + $row_gap}]
        if {$x - $row_gap > $east_limit} {
            stage_error "row $row does not fit west of [format %.1f $east_limit] um"
        }
    }
}
foreach {kind pool} [list bank $banks pilot $pilots] {
    dict for {index inst} $pool {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            stage_error "$kind $index ([$inst getName]) has no slot in the stacks"
        }
    }
}

# Halos
# Every macro gets a hard placement blockage around it, so that registers keep clear of its pin edge.
foreach inst [concat [dict values $banks] [dict values $pilots]] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}] \
        [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}] \
        [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}] \
        [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
}

check_macros
