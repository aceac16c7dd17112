# ----------------------------------------------------------------------
# route_gate_corridor_reserved.tcl   Most vertical tracks of the east
#                                    corridor's middle taken away
# ----------------------------------------------------------------------
# expect: global routes overflow by [1-9][0-9]* tracks
# Sourced by the global-route stage ahead of its first route. Nine tenths
# of Metal2 and Metal4 are reserved over 200 um of the corridor, which the
# nets from the lower banks to the north must cross.

set corridor_middle [list [expr {$keepout_x2}] [expr {$keepout_y2 - 400}] \
  [expr {[lindex $log_columns 1] - $macro_halo}] [expr {$keepout_y2 - 200}]]
foreach layer_name {Metal2 Metal4} {
  set_global_routing_region_adjustment $corridor_middle -layer $layer_name -adjustment 0.9
}
