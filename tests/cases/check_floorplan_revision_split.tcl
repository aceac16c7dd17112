# ----------------------------------------------------------------------
# check_floorplan_revision_split.tcl   Revision pair of bit 3 pulled apart
# ----------------------------------------------------------------------
# expect: ^FAIL revision_cells
# part: placed

foreach inst [$block getInsts] {
  if {[string match {*u_revision.bit_*3*rev_lo} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(9.6 * $dbu)}] $y
    $inst setPlacementStatus FIRM
  }
}
