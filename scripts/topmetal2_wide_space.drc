# TopMetal2 space beside wide lines (TM2.bR of the kit's design rules, section 5.25)
#
# Rule: the space between TopMetal2 lines is at least 5.0 um where at least one of them is wider than 5.0 um and
# their parallel run is more than 50.0 um; it is not checked inside inductor regions (IND).
#
# The check takes every TopMetal2 space or notch under 5.0 um whose parallel run exceeds 50.0 um, and keeps those
# that touch a line wider than 5.0 um. A line is wide where it survives a shrink by half of 5.0 um and the
# matching grow. Both layers of a two-layer separation come from one drawing here, so the check is written as a
# one-layer space check followed by a selection, and never as a separation between the drawing and its wide part.
#
#   klayout -b -r scripts/topmetal2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB -rd threads=N

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || "4").to_i)

space_um = 5.0
wide_um = 5.0
run_um = 50.0

topmetal2 = input(134, 0)
inductor = input(27, 0)
metal = topmetal2.not(inductor)
wide = metal.sized(-(wide_um / 2).um).sized((wide_um / 2).um)
close = metal.space(space_um.um, projection, projection_limits((run_um + 0.001).um, nil))
close.interacting(wide).output("TM2.bR",
    "Min. space beside a line wider than #{wide_um} um, over a run of more than #{run_um} um, is #{space_um} um")
puts "topmetal2_wide_space: #{topmetal2.count} TopMetal2 polygons, #{wide.count} wide"
