# ----------------------------------------------------------------------
# check_floorplan_spare_input_open.tcl   Spare flop data input left open
# ----------------------------------------------------------------------
# expect: ^FAIL spare_groups: 1 found
# part: placed

set flop [$block findInst spare_g20_dff0]
$flop setDoNotTouch 0
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
$flop setDoNotTouch 1
