# Pad ring

# Pad order on each side
# West and east run from south to north, south and north from west to east.
set pad_sides {
    west {
        iovdd_0 vss_0
        sample_i_0 sample_i_1 sample_i_2 sample_i_3 sample_i_4 sample_i_5 sample_i_6 sample_i_7
        sample_tag_0 sample_tag_1 sample_valid sample_clk sample_slot sample_tag_2 sample_tag_3
        sample_q_0 sample_q_1 sample_q_2 sample_q_3 sample_q_4 sample_q_5 sample_q_6 sample_q_7
        vdd_0 iovss_0
    }
    east {
        iovss_1 vdd_1
        soft_data_0 soft_data_1 soft_data_2 soft_data_3 soft_data_4 soft_data_5 soft_data_6 soft_data_7
        soft_tag_0 soft_tag_1 soft_valid soft_clk soft_last soft_tag_2 soft_tag_3
        soft_data_8 soft_data_9 soft_data_10 soft_data_11 soft_data_12 soft_data_13 soft_data_14 soft_data_15
        vss_1 iovdd_1
    }
    south {
        vdd_2 iovss_2 test_mode rst_n vss_2 core_clk iovdd_2 vdd_3
        jtag_tdo jtag_tdi jtag_tck jtag_tms jtag_trst_n iovss_3 vss_3 iovdd_3
    }
    north {
        vss_4 iovdd_4 vdd_4 iovss_4 vss_5 iovdd_5 vdd_5 iovss_5
    }
}
set pad_rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}

# Find the pad instances by master
set pad_insts {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        regexp {^u_pad_([^./]+)} [$inst getName] -> pad_name
        dict set pad_insts $pad_name $inst
    }
}
set listed [concat {*}[dict values $pad_sides]]
foreach name [dict keys $pad_insts] {
    if {$name ni $listed} { stage_error "pad u_pad_$name has no side" }
}
foreach name $listed {
    if {![dict exists $pad_insts $name]} { stage_error "no pad instance for $name" }
}

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place each side's pads at an even pitch, and stop when a side has too few slots
set pad_row_start [expr {$io_offset + $pad_length}]
foreach {side names} $pad_sides {
    if {$side in {west east}} {
        set row_length [expr {$die_height - 2 * $pad_row_start}]
    } else {
        set row_length [expr {$die_width - 2 * $pad_row_start}]
    }
    set slots [expr {int(floor($row_length / ($pad_width + $pad_min_gap)))}]
    set count [llength $names]
    puts "Pads: $side side has $slots slots for $count pads"
    if {$count > $slots} {
        stage_error "$side side overflows: $count pads in $slots slots"
    }
    set pitch [expr {$row_length / $count}]
    set index 0
    foreach name $names {
        set offset [expr {$pad_row_start + ($index + 0.5) * $pitch - $pad_width / 2.0}]
        set offset [expr {round($offset)}]
        place_pad -row [dict get $pad_rows $side] -location $offset [[dict get $pad_insts $name] getName]
        incr index
    }
}

# Close the ring
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads and terminals
set pad_cells [lmap inst [dict values $pad_insts] { $inst getName }]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bondpad_size] $pad_cells
set pad_pins {}
foreach inst [dict values $pad_insts] {
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pad_pins [$inst getName]/pad
    }
}
place_io_terminals $pad_pins

# Move the terminals to TopMetal1
# The terminals land on the pads' top layer, but signals stay on Metal1 to TopMetal1 and TopMetal2 carries power alone.
set terminal_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    if {![llength $boxes]} continue
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $moved $terminal_layer {*}$box
    }
    $moved setPlacementStatus FIRM
}
remove_io_rows
