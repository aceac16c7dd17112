# ----------------------------------------------------------------------
# check_floorplan_spare_in_halo.tcl   One spare group moved into a halo
# ----------------------------------------------------------------------
# expect: ^FAIL spare_places
# part: placed

# The group is shifted as a whole to 4 um above the first log macro
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($macro eq {} || [[$inst getBBox] yMin] < [[$macro getBBox] yMin])} {
    set macro $inst
  }
}
set lowest {}
foreach inst [$block getInsts] {
  if {[string match spare_g00_* [$inst getName]] && ($lowest eq {} || [[$inst getBBox] yMin] < $lowest)} {
    set lowest [[$inst getBBox] yMin]
  }
}
set shift [expr {[[$macro getBBox] yMax] + round(4 * $dbu) - $lowest}]
set first_x [lindex [[$block findInst spare_g00_dff0] getLocation] 0]
foreach inst [$block getInsts] {
  if {[string match spare_g00_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$macro getBBox] xMin] + $x - $first_x}] [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
  }
}
