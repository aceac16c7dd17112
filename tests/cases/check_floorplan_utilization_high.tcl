# ----------------------------------------------------------------------
# check_floorplan_utilization_high.tcl   Floorplan netlist grown by 1,200 buffers
# ----------------------------------------------------------------------
# expect: ^FAIL outline.* 5[4-9]\.[0-9]+% with cells
# part: outline

foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster sg13g2_buf_16]
  if {$master ne "NULL"} {
    break
  }
}
for {set n 0} {$n < 1200} {incr n} {
  odb::dbInst_create $block $master extra_buffer_$n
}
