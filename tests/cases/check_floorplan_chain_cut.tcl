# ----------------------------------------------------------------------
# check_floorplan_chain_cut.tcl   One scan input cut from its chain
# ----------------------------------------------------------------------
# expect: ^FAIL scan_chains
# part: placed

foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
