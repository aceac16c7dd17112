# ----------------------------------------------------------------------
# density_map.tcl   Cell density of a stage's placement in square bins
# ----------------------------------------------------------------------
# Prints, north at the top, the area of the standard cells whose origin
# lies in each bin as a percentage of the bin's area, over the box
# DENSITY_BOX (x1 y1 x2 y2 in um) in bins of DENSITY_BIN um. Fill and tap
# cells are left out, macros too. A cell counts in the bin of its origin,
# so a bin beside a full one can read over 100%.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
lassign $::env(DENSITY_BOX) x1 y1 x2 y2
set bin $::env(DENSITY_BIN)
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(($x2 - $x1) / $bin)}]
set rows [expr {int(($y2 - $y1) / $bin)}]
if {$columns < 1 || $rows < 1} {
  error "DENSITY_BOX $::env(DENSITY_BOX) holds no bin of $bin um"
}

set area [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *tap* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $x1 || $y < $y1} {
    continue
  }
  set key "[expr {int(($x - $x1) / $bin)}] [expr {int(($y - $y1) / $bin)}]"
  lassign $key column row
  if {$column >= $columns || $row >= $rows} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0) + $cell_area}]
  incr counted
}
if {$counted == 0} {
  error "no standard cell in DENSITY_BOX $::env(DENSITY_BOX)"
}

puts "cell density in % by $bin um bin; rows by their lower edge in um, columns from x $x1 um"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%7.1f " [expr {$y1 + $row * $bin}]]
  for {set column 0} {$column < $columns} {incr column} {
    set value [expr {[dict exists $area "$column $row"] ? [dict get $area "$column $row"] : 0}]
    append line [format "%4.0f" [expr {100.0 * $value / ($bin * $bin)}]]
  }
  puts $line
}
puts "cells counted: $counted"
