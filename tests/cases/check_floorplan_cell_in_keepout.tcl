# ----------------------------------------------------------------------
# check_floorplan_cell_in_keepout.tcl   One cell moved into the keep-out
# ----------------------------------------------------------------------
# expect: ^FAIL keepout
# part: placed

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {round(1300 * $dbu)}] [expr {round(600 * $dbu)}]
    break
  }
}
