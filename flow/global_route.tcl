# ----------------------------------------------------------------------
# global_route.tcl   Global routes, antenna and timing repair
# ----------------------------------------------------------------------

source flow/open.tcl

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
define_scene slow -liberty $::env(SLOW_LIB_FILES)
define_scene fast -liberty $::env(FAST_LIB_FILES)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------
# Congestion is allowed here so that the reports below get written, and
# the stage fails at its end on overflow or late setup.
foreach {layer_name adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
# The router writes its congestion report only for a route that ends
# with overflow, and keeps the file name for the incremental routes
# below. The report is removed before each route, so that the one read
# at the end is that of the last route, and a route without overflow
# leaves none.
set congestion_file $stage_dir/congestion.rpt
proc clear_congestion_report {} {
  file delete -force $::congestion_file
}
# A case of tests/cases may damage the routing resources here, to show
# that the gate at the end of the stage fails.
if {[info exists ::env(ROUTE_CASE)]} {
  source $::env(ROUTE_CASE)
}
clear_congestion_report
global_route -allow_congestion -verbose -congestion_iterations $route_iterations -congestion_report_file $congestion_file

estimate_parasitics -global_routing
puts "after global routing:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# Diodes go in ahead of timing repair, so that hold is repaired on the
# routes as they stay.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
clear_congestion_report
global_route -end_incremental

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Setup, hold, then setup again, so that the last setup repair sees the
# hold cells and sizes around them where they fall on late paths
add_macro_hold_margin
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
clear_congestion_report
global_route -end_incremental

# Legalising and rerouting can stretch a net that the repair had sized
# for a shorter one, so late ends left after it get further rounds.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max] >= 0} {
    break
  }
  puts "setup repair round $round after rerouting"
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  clear_congestion_report
global_route -end_incremental
}
unset_clock_uncertainty -hold [get_pins [macro_clock_pins]]

check_placement -verbose
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations: $antenna_count"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/hold_$scene.rpt
}
with_output_to_variable setup_slack { report_worst_slack -max -digits 3 }
puts $setup_slack
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt

# Overflow by 100 um square, in tracks, from the congestion report of
# the last route. A report without one overflowing gcell edge in it is
# unreadable and stops the stage.
set overflow_total 0
set overflow_edges 0
set overflow_map [dict create]
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    regexp {congestion:(\d+)} $line -> overflow
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      dict incr overflow_map "[expr {int($x / 100)}] [expr {int($y / 100)}]" $overflow
      incr overflow_total $overflow
      incr overflow_edges
    }
  }
  close $report
  if {$overflow_edges == 0} {
    error "no overflowing gcell edge read from $congestion_file"
  }
}
set map_file [open $stage_dir/congestion_map.txt w]
puts $map_file "overflow in tracks by 100 um square, north at the top, x from 0 to $die_width um"
for {set row [expr {int($die_height / 100)}]} {$row >= 0} {incr row -1} {
  set line [format "%5d " [expr {$row * 100}]]
  for {set column 0} {$column <= int($die_width / 100)} {incr column} {
    set overflow [expr {[dict exists $overflow_map "$column $row"] ? [dict get $overflow_map "$column $row"] : 0}]
    append line [format "%5d" $overflow]
  }
  puts $map_file $line
}
close $map_file
puts "global route overflow: $overflow_total tracks"

write_db     $stage_dir/$design_name.odb
write_def    $stage_dir/$design_name.def
write_guides $stage_dir/$design_name.guide

# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------
regexp {worst slack max (-?[0-9.]+)} $setup_slack -> worst_slack
if {$overflow_total > $route_overflow} {
  error "global routes overflow by $overflow_total tracks; see $stage_dir/congestion_map.txt"
}
if {$worst_slack < $route_least_slack} {
  error "setup misses by $worst_slack ns after repair at global routing"
}
