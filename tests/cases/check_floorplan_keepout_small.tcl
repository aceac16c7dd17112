# ----------------------------------------------------------------------
# check_floorplan_keepout_small.tcl   Keep-out cut to 9% of the die
# ----------------------------------------------------------------------
# expect: ^FAIL outline.*keep-out 9\.00%
# part: outline

lassign $keepout_area x1 y1 x2 y2
set keepout_area [list $x1 [expr {$y2 - 0.09 * $die_width * $die_height / ($x2 - $x1)}] $x2 $y2]
