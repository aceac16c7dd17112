# ----------------------------------------------------------------------
# ir_report_thin_straps.tcl   Straps narrowed to a hundredth but those under taps
# ----------------------------------------------------------------------
# expect: ^FAIL ir: VDD .* over

# Every Metal5 strap and every TopMetal1 strap that carries no supply pin
# shrinks to a hundredth of its width. Removing them would leave pieces
# of the grid unjoined, which stops the solver before any verdict.
set top_layer [$tech findLayer TopMetal1]
set metal5    [$tech findLayer Metal5]
set narrowed  0
foreach rail {VDD VSS} {
  set pin_spans {}
  foreach bpin [[$block findBTerm $rail] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ni [list $top_layer $metal5]} {
        continue
      }
      set keep 0
      foreach span $pin_spans {
        if {[$box getTechLayer] eq $top_layer && [$box xMin] <= [lindex $span 0] && [$box xMax] >= [lindex $span 1]} {
          set keep 1
        }
      }
      if {$keep} {
        continue
      }
      if {[$box getTechLayer] eq $top_layer} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set half   [expr {max([$box getDX] / 200, 1)}]
        odb::dbSBox_create $swire $top_layer [expr {$centre - $half}] [$box yMin] \
          [expr {$centre + $half}] [$box yMax] STRIPE
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set half   [expr {max([$box getDY] / 200, 1)}]
        odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$centre - $half}] \
          [$box xMax] [expr {$centre + $half}] STRIPE
      }
      odb::dbSBox_destroy $box
      incr narrowed
    }
  }
}
puts "case: $narrowed straps narrowed"
if {$narrowed == 0} {
  error "case narrowed no strap"
}
