# Layout picture

set odb_file $::env(LAYOUT_ODB)
set png_file $::env(LAYOUT_PNG)
read_db $odb_file
set block [ord::get_db_block]

# Write the outlines for the renderer
set shapes [file rootname $png_file].shapes
set out [open $shapes w]
proc emit {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[string match sg13g2_IOPad* $name]} {
        emit $out [regsub {^sg13g2_IOPad} $name {}] $box
    } elseif {[string match PAD* [$master getType]]} {
        emit $out pad_filler $box
    } elseif {[$master isBlock]} {
        emit $out [expr {[string match *512x64* $name] ? "bank" : "pilot"}] $box
        emit $out [expr {[$inst getOrient] eq "MX" ? "pins_top" : "pins_bottom"}] $box
    } elseif {[$inst isPlaced] && ![string match COVER* [$master getType]]} {
        emit $out cell $box
    }
}
foreach blockage [$block getBlockages] {
    emit $out blockage [$blockage getBBox]
}
close $out
exec python3 flow/layout_picture.py $shapes $png_file
puts "Layout picture: $png_file"
