# ----------------------------------------------------------------------
# check_floorplan_plan_shifted.tcl   Plan with the index row one gcell east
# ----------------------------------------------------------------------
# expect: ^FAIL macros
# part: placed

set plan_file $::env(STAGE_DIR)/plan_shifted.tcl
set plan [open $plan_file w]
puts $plan [list source $::env(PLAN_SETTINGS)]
puts $plan {set index_places [lmap place $index_places {lreplace $place 0 0 [expr {[lindex $place 0] + $gcell_size}]}]}
close $plan
set ::env(PLAN_SETTINGS) $plan_file
