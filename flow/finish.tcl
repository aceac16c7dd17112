# ----------------------------------------------------------------------
# finish.tcl   Fill, final database and timing by mode and corner
# ----------------------------------------------------------------------

source flow/open.tcl

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
filler_placement $filler_cells

# A one-site filler with no cell beside it, at a row's end against a
# macro halo or a blockage, leaves a p+ implant island below the kit's
# minimum area (rule pSD.k), so such fillers are removed.
set block [ord::get_db_block]
set cell_ends   [dict create]
set cell_starts [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cell_ends   "[$box yMin],[$box xMax]" 1
  dict set cell_starts "[$box yMin],[$box xMin]" 1
}
set lone_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $filler_cells end]} {
    continue
  }
  set box [$inst getBBox]
  set left  [dict exists $cell_ends   "[$box yMin],[$box xMin]"]
  set right [dict exists $cell_starts "[$box yMin],[$box xMax]"]
  if {!$left || !$right} {
    odb::dbInst_destroy $inst
    incr lone_fillers
  }
}
puts "lone one-site fillers removed: $lone_fillers"

global_connect
check_placement -verbose
report_design_area

write_db      $stage_dir/$design_name.odb
write_def     $stage_dir/$design_name.def
write_verilog -remove_cells $filler_cells $stage_dir/$design_name.v

source flow/mode_timing.tcl
