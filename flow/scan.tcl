# Scan replacement stage

source flow/setup.tcl
source flow/settings.tcl

read_stage $build_dir/2_floorplan.odb
read_mode_sdc func

# Replace flops by their scan twins
# This runs before the power grid, because scan_replace stops on IHP once the grid exists.
set_dft_config -max_length 500
scan_replace

# Drive the scan enables
# The chip's scan enable already reaches the clock gates' test enables, and the chain stitching after placement only wires the scan inputs.
set block [ord::get_db_block]
set enable_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        dict incr enable_nets [[[$inst findITerm SCE] getNet] getName]
    }
}
puts "Scan: clock gate test enables on [dict keys $enable_nets]"
if {[dict size $enable_nets] != 1} {
    stage_error "clock gates disagree on the scan enable net"
}
set enable_net [$block findNet [lindex [dict keys $enable_nets] 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        [$inst findITerm SCE] connect $enable_net
    }
}

# Count what is left unscanned
set scanned 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scanned
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
puts "Scan: $scanned scan flops, [llength $plain] plain flops"
if {[llength $plain]} {
    stage_error "flops without a scan twin: [lrange $plain 0 9]"
}

check_constrained func
write_db $build_dir/3_scan.odb
