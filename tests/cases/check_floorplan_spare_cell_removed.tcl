# ----------------------------------------------------------------------
# check_floorplan_spare_cell_removed.tcl   One spare group short of its XOR
# ----------------------------------------------------------------------
# expect: ^FAIL spare_groups
# part: placed

set gate [$block findInst spare_g10_xor0]
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $gate
