# ----------------------------------------------------------------------
# floorplan.tcl   Die, rows, tracks and the process monitor keep-out
# ----------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set stage_dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
lassign $keepout_area keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout_area

foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1] \
    [ord::microns_to_dbu $keepout_x2] [ord::microns_to_dbu $keepout_y2]
}

# Split the rows that cross the keep-out into a west and an east piece,
# so that neither cells nor rails enter it.
set keepout_x1_dbu [ord::microns_to_dbu $keepout_x1]
set keepout_x2_dbu [ord::microns_to_dbu $keepout_x2]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu $keepout_y1] || [$box yMin] >= [ord::microns_to_dbu $keepout_y2]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set step   [$row getSpacing]
  set x_low  [$box xMin]
  set x_high [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($keepout_x1_dbu - $x_low) / $step}]
  set east_start [expr {$x_low + (($keepout_x2_dbu - $x_low + $step - 1) / $step) * $step}]
  set east_sites [expr {($x_high - $east_start) / $step}]
  odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
}

# ----------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------
# The strips between the die edge and the log macros are too narrow for a
# route of their own, yet global routing counts their tracks and takes
# them for nets between the banks' channels. They are closed on every
# signal layer beside each macro, so that those nets take the corridors.
# The channels' own ends stay open.
foreach place $log_places {
  lassign $place x y
  if {$x < $die_width / 2.0} {
    set x1 0
    set x2 $x
  } else {
    set x1 [expr {$x + $log_width}]
    set x2 $die_width
  }
  foreach layer_name [lrange $track_layers 1 end] {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu [expr {$y + $log_height}]]
  }
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------
report_design_area
write_db $stage_dir/$design_name.odb
