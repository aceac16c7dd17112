# ----------------------------------------------------------------------
# ir_strip_grid.tcl   Supply wiring removed from a finished database
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# The signal routes stay, so straps of the rebuilt grid can overlap them.
# The copy serves the IR report only and is never routed on.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr wires
  }
  set bterm [$block findBTerm $net_name]
  set pins 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
  puts "$net_name: $wires special wires and $pins pins removed"
}

write_db $::env(STAGE_OUT)
