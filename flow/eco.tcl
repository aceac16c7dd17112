# ----------------------------------------------------------------------
# eco.tcl   Timing ECO on sign-off's parasitics of the routes
# ----------------------------------------------------------------------

source flow/open.tcl

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
define_scene slow -liberty $::env(SLOW_LIB_FILES)
define_scene fast -liberty $::env(FAST_LIB_FILES)

# ----------------------------------------------------------------------
# Sign-off's parasitics
# ----------------------------------------------------------------------
# The SDC is read again once the SPEFs are in, since the port budgets
# count from the clock arrivals that they give.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "before the timing ECO:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/setup_${scene}_before.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/hold_${scene}_before.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths_before.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Slew and load are repaired on the same wires. The macros' read-data
# nets are left out: their Liberty limit of load is written in the wrong
# unit, so that no load meets it.
set read_nets {}
foreach pin_name [macro_clock_pins] {
  lappend read_nets {*}[get_nets -of_objects [get_pins [file dirname $pin_name]/*_DOUT*]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
set_dont_touch $read_nets
repair_design
unset_dont_touch $read_nets
repair_timing -hold -hold_margin 0 -skip_cell_moves
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

for {set round 1} {$round <= $route_rounds} {incr round} {
  set antenna_count [check_antennas -report_file $stage_dir/antenna_$round.rpt]
  puts "antenna round $round: $antenna_count violations"
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
}
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations: $antenna_count"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count 0
set report [open $stage_dir/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $report
puts "router DRC violations: $drc_count"
check_placement -verbose

# Saved ahead of extraction, which drops the router's patches
write_db  $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
# Sign-off's SPEFs no longer fit the nets that the ECO touched, so the
# result is timed on the flow's own extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$design_name.spef
read_corner_parasitics $stage_dir/$design_name.spef {slow fast}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "after the timing ECO:"
report_design_area
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 3 > $stage_dir/hold_$scene.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
