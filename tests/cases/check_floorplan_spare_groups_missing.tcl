# ----------------------------------------------------------------------
# check_floorplan_spare_groups_missing.tcl   North-west groups incomplete
# ----------------------------------------------------------------------
# expect: ^FAIL spare_distance
# part: placed

# Each group within 700 um of the north-west core corner loses its flop
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_dff0$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$x + (2037 * $dbu - $y) < 700 * $dbu} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
