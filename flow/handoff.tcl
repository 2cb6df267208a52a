# Hand-off views, one mode and one corner a run

source flow/setup.tcl
source flow/settings.tcl
source flow/settings_route.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_stage $build_dir/final/final.odb $corner
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the constraints as read
write_sdc -no_timestamp $out/lipari_demod_$mode.sdc

# Write the timing model and the physical views
# The timing model is of the functional mode, since a board sees no other.
if {$mode eq "func"} {
    write_timing_model -library_name lipari_demod_$corner -cell_name lipari_demod $out/lipari_demod_$corner.lib
    if {$corner eq "slow"} {
        write_spef $out/lipari_demod.spef
        write_abstract_lef -bloat_occupied_layers $out/lipari_demod.lef
        file copy -force $build_dir/final/final.v $out/lipari_demod.v
        file copy -force $build_dir/final/final.gds $out/lipari_demod.gds
    }
}
