# Constraint check of one mode on the placed design

source flow/setup.tcl
source flow/settings.tcl

set mode $::env(MODE)
read_stage $build_dir/5_place.odb
read_mode_sdc $mode
check_constrained $mode
