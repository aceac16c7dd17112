# ----------------------------------------------------------------------
# check_floorplan_revision_flipped.tcl   Revision bit 1 on its other cell
# ----------------------------------------------------------------------
# expect: ^FAIL revision_cells: 1 found
# part: placed

foreach inst [$block getInsts] {
  if {[string match {*u_revision.bit_*1*rev_lo} [$inst getName]]} {
    set low [$inst findITerm L_LO]
  } elseif {[string match {*u_revision.bit_*1*rev_hi} [$inst getName]]} {
    set high [$inst findITerm L_HI]
  }
}

# The loads go from the driving cell to the other one
set from $low
set to   $high
if {[$high getNet] ne "NULL" && [llength [[$high getNet] getITerms]] > 1} {
  set from $high
  set to   $low
}
[$from getInst] setDoNotTouch 0
[$to getInst] setDoNotTouch 0
set net [$from getNet]
$net setDoNotTouch 0
$from disconnect
if {[$to getNet] ne "NULL"} {
  [$to getNet] setDoNotTouch 0
  $to disconnect
}
$to connect $net
[$from getInst] setDoNotTouch 1
[$to getInst] setDoNotTouch 1
