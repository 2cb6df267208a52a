# Keep-out

# Square of a fifth of the core width in the northeast corner
set keepout [keepout_box]
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
puts [format "Keep-out: (%.2f, %.2f) to (%.2f, %.2f)" {*}[lmap v $keepout { expr {$v / double($dbu)} }]]

# Placement blockage
odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1

# Routing blockage on every signal layer
# Only the TopMetal1 and TopMetal2 straps of the grid cross the keep-out.
foreach layer [signal_layers] {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $ko_x0 $ko_y0 $ko_x1 $ko_y1
}
