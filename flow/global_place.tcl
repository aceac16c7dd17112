# ----------------------------------------------------------------------
# global_place.tcl   First global placement, timing driven
# ----------------------------------------------------------------------

source flow/open.tcl

# Density caps over the corridor tops
foreach area $corridor_tops {
  create_blockage -region $area -max_density $corridor_density
}
foreach area $channel_mouths {
  create_blockage -region $area -max_density $channel_mouth_density
}

# Routability driven, so that cells swell where the global routes crowd,
# mostly in the corridors beside the keep-out
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $stage_dir/$design_name.odb
