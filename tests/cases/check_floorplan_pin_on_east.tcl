# ----------------------------------------------------------------------
# check_floorplan_pin_on_east.tcl   A core port moved to the east edge
# ----------------------------------------------------------------------
# expect: ^FAIL pins
# part: placed

set pin [lindex [[$block findBTerm core_lead_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set die_x2 [[$block getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$die_x2 - $width}] [expr {round(1500 * $dbu)}] $die_x2 [expr {round(1500 * $dbu) + $height}]
