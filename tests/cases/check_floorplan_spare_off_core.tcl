# ----------------------------------------------------------------------
# check_floorplan_spare_off_core.tcl   One spare group moved off the core
# ----------------------------------------------------------------------
# expect: ^FAIL spare_places
# part: placed

# Group 51, in the north-east corner, is shifted 130 um east, over the
# core's edge
foreach inst [$block getInsts] {
  if {[string match spare_g51_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(130 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }
}
