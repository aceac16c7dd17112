# ----------------------------------------------------------------------
# check_floorplan_revision_flipped.tcl   Revision bit 1 moved to tie-high
# ----------------------------------------------------------------------
# expect: ^FAIL revision_cells: 1 found
# part: placed

foreach inst [$block getInsts] {
  if {[string match {*u_revision.bit_*1*rev_lo} [$inst getName]]} {
    set low $inst
  } elseif {[string match {*u_revision.bit_*1*rev_hi} [$inst getName]]} {
    set high $inst
  }
}
$low setDoNotTouch 0
$high setDoNotTouch 0
set net [[$low findITerm L_LO] getNet]
[$low findITerm L_LO] disconnect
[$high findITerm L_HI] disconnect
[$high findITerm L_HI] connect $net
$low setDoNotTouch 1
$high setDoNotTouch 1
