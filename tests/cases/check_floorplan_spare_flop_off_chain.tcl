# ----------------------------------------------------------------------
# check_floorplan_spare_flop_off_chain.tcl   A spare flop taken but left off the chains
# ----------------------------------------------------------------------
# expect: ^FAIL scan_chains: 1 found
# part: placed

# The first open spare flop drives the strong buffer of its group, as a
# change that takes it would, and joins no chain
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_dff0\$" [$inst getName] -> group]
      && [[$inst findITerm Q] getNet] eq "NULL"} {
    set flop $inst
    break
  }
}
set buffer [$block findInst ${spare_prefix}${group}_buf0]
foreach inst [list $flop $buffer] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
set net [odb::dbNet_create $block case_spare_q]
[$flop findITerm Q] connect $net
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$flop setDoNotTouch 1
$buffer setDoNotTouch 1
