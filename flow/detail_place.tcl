# ----------------------------------------------------------------------
# detail_place.tcl   Design repair, legal placement and timing
# ----------------------------------------------------------------------

source flow/open.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Every signal port gets a buffer of its own beside the pin. The ports
# under case analysis (scan_en, test_mode) are buffered by repair too, so
# that scan_en gets its buffer tree.
set_max_fanout $max_fanout [current_design]
buffer_ports -inputs -outputs

# The reset trees of both domains are built by script, from the bypass of
# each reset synchronizer, and kept from the repairs below and in later
# stages (flow/reset_tree.tcl)
source flow/reset_tree.tcl

estimate_parasitics -placement
repair_design -case_ports

# Setup repair on the placed wires, so that the tree and the router
# start from a netlist that meets the clock with ideal clocks
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan_en port net loads after buffering: $scan_enable_loads"

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $stage_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt

write_db  $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
