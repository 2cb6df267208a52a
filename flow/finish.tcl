# Final database and netlist

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_stage $build_dir/9_trim3.odb slow
read_mode_sdc func
file mkdir $build_dir/final

# Fill the rows again, the larger fill cells first
# The routed database holds sg13g2_fill_1 and sg13g2_fill_2, which the router saw. The larger fill cells have the same
# Metal1 rails and no other metal, and more Activ for their outline (36.7% for sg13g2_fill_8 and 34.3% for sg13g2_fill_4,
# against 29.5% and 23.6% for the two smaller ones), and the rows' fill cells are the only Activ that the windows beside
# the empty keep-out get besides the logic: on the third repair run the 800 um window (2000,1600;2800,2400) held
# 23.3% Activ with fill_1 and fill_2, against the kit's minimum of 25% (AFil.g2), and no room for the GDS stream's fill.
set block [ord::get_db_block]
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} { dict incr counts $master }
}
puts "Finish: fill cells [lsort -stride 2 $counts]"

# Clear the row ends at the keep-out
# A fill cell's NWell and implant reach past its outline, 0.24 um at the sides and 0.39 um at the top, so the fill cells
# that end at the keep-out would put them inside it. Those cells are taken out, and any other cell that close stops the stage.
set reach [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
lassign [keepout_box] x0 y0 x1 y1
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] + $reach <= $x0 || [$box xMin] - $reach >= $x1 || [$box yMax] + $reach <= $y0 || [$box yMin] - $reach >= $y1} continue
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master]} {
        stage_error "[$inst getName] ($master) ends within 0.4 um of the keep-out"
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "Finish: $removed fill cells taken out at the keep-out's edge"

# Write the layout
write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def

# Write the netlist
# Fill and antenna cells have no function, so they are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final/final.v

