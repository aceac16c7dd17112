# ----------------------------------------------------------------------
# ir_report_no_top_straps.tcl   Every TopMetal1 strap removed but those under taps
# ----------------------------------------------------------------------
# expect: ^FAIL ir: VDD .* over

# Only the straps that carry a supply pin stay, so the current of each
# rail spreads from its taps through Metal5 alone.
set top_layer [$tech findLayer TopMetal1]
set removed 0
foreach rail {VDD VSS} {
  set pin_spans {}
  foreach bpin [[$block findBTerm $rail] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      set keep 0
      foreach span $pin_spans {
        if {[$box xMin] <= [lindex $span 0] && [$box xMax] >= [lindex $span 1]} {
          set keep 1
        }
      }
      if {!$keep} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "case: $removed TopMetal1 straps removed"
if {$removed == 0} {
  error "case removed no strap"
}
