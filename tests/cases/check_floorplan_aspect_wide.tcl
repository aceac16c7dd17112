# ----------------------------------------------------------------------
# check_floorplan_aspect_wide.tcl   Die widened to 1.4:1
# ----------------------------------------------------------------------
# expect: ^FAIL outline.*aspect ratio 1\.40

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMin] + round(1.4 * [$die dy])}] [$die yMax]]
