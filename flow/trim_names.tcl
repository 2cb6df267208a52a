# Names of the first trim pass's buffers
#
# Both trim passes run flow/trim.tcl, which names its buffers trim_pin_N and trim_detour_N and their output nets
# with the suffix _x, counting from 0. Ahead of the second pass, the first pass's buffers and nets take the prefix
# trim1_, so that the second pass's names are free and each buffer shows the pass that added it.

source flow/setup.tcl
read_db $build_dir/$::env(INPUT_ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^trim_(pin|detour)_[0-9]+$} $name]} continue
    set net [$block findNet ${name}_x]
    if {$net eq "NULL"} {
        stage_error "no output net ${name}_x on $name"
    }
    if {[$block findInst trim1_[string range $name 5 end]] ne "NULL" || ![$inst rename trim1_[string range $name 5 end]]} {
        stage_error "cannot rename $name"
    }
    if {![$net rename trim1_[string range $name 5 end]_x]} {
        stage_error "cannot rename ${name}_x"
    }
    incr renamed
}
puts "Trim names: $renamed buffers of the first pass renamed"
write_db $build_dir/$::env(OUTPUT_ODB)
