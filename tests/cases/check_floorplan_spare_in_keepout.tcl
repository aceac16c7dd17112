# ----------------------------------------------------------------------
# check_floorplan_spare_in_keepout.tcl   One spare cell in the keep-out
# ----------------------------------------------------------------------
# expect: ^FAIL spare_places
# part: placed

set inverter [$block findInst spare_g13_inv1]
$inverter setPlacementStatus PLACED
$inverter setLocation [expr {round(1300 * $dbu)}] [expr {round(600 * $dbu)}]
$inverter setPlacementStatus FIRM
