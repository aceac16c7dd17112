# ----------------------------------------------------------------------
# check_floorplan_macro_turned.tcl   A log macro turned with its pins down
# ----------------------------------------------------------------------
# expect: ^FAIL macros
# part: placed

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $log_master && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
