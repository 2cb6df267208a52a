# Final database and netlist

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_stage $build_dir/9_antenna.odb slow
read_mode_sdc func
file mkdir $build_dir/final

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

