# ----------------------------------------------------------------------
# ir_report_rail_stacks.tcl   Via stacks removed from the rail beside a macro
# ----------------------------------------------------------------------
# expect: ^FAIL ir: VSS rail: .* from a stack

# The first VSS rail north of the lowest macro that runs along it keeps
# only its easternmost via stack, as the grid left such rails before the
# macro grid was narrowed.
set metal1 [$tech findLayer Metal1]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($macro eq "" || [[$inst getBBox] yMin] < [$macro yMin])} {
    set macro [$inst getBBox]
  }
}

set rail {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box yMin] < [$macro yMax]} {
      continue
    }
    set along [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
    if {$along > [$macro getDX] / 2 && ($rail eq "" || [$box yMin] < [$rail yMin])} {
      set rail $box
    }
  }
}

set cut_stacks {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$via getBottomLayer] eq $metal1 && $y == ([$rail yMin] + [$rail yMax]) / 2
        && $x >= [$rail xMin] && $x <= [$rail xMax]} {
      lappend cut_stacks [list $x $box]
    }
  }
}

set removed 0
foreach stack [lrange [lsort -integer -index 0 $cut_stacks] 0 end-1] {
  odb::dbSBox_destroy [lindex $stack 1]
  incr removed
}
puts "case: $removed stacks cut from the VSS rail at y [expr {([$rail yMin] + [$rail yMax]) / 2000.0}]"
if {$removed == 0} {
  error "case removed no stack"
}
