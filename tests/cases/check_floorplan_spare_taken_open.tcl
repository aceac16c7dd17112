# ----------------------------------------------------------------------
# check_floorplan_spare_taken_open.tcl   Spare NAND2 taken with an input open
# ----------------------------------------------------------------------
# expect: ^FAIL spare_groups: 1 found
# part: placed

# Output onto the strong buffer of its group, input A left open
set gate   [$block findInst spare_g20_nand0]
set buffer [$block findInst spare_g20_buf0]
foreach inst [list $gate $buffer] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
[$gate findITerm A] disconnect
set net [odb::dbNet_create $block case_taken]
[$gate findITerm Y] connect $net
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$gate setDoNotTouch 1
$buffer setDoNotTouch 1
