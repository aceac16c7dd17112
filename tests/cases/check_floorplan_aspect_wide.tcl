# ----------------------------------------------------------------------
# check_floorplan_aspect_wide.tcl   Die widened to 1.4:1
# ----------------------------------------------------------------------
# expect: ^FAIL outline.*1\.400:1
# part: outline

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMin] + round(1.4 * [$die dy])}] [$die yMax]]
