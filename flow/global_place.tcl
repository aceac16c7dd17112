# ----------------------------------------------------------------------
# global_place.tcl   First global placement, timing driven
# ----------------------------------------------------------------------

source flow/open.tcl

# Density caps over the corridor tops, the gap between the index columns
# and the bank channels' mouths
set kept_blockages [$block getBlockages]
foreach area $corridor_tops {
  create_blockage -region $area -max_density $corridor_density
}
create_blockage -region $index_gap_area -max_density $index_gap_density
foreach area $channel_mouths {
  create_blockage -region $area -max_density $channel_mouth_density
}

# Routability driven, so that cells swell where the global routes crowd,
# mostly in the corridors beside the keep-out
set routability [expr {$place_routability ? "-routability_driven" : ""}]
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
puts "placement seed: $place_seed"
global_placement -timing_driven {*}$routability -density $place_density -random_seed $place_seed

# The caps steer global placement only. Legalization takes any
# placement blockage as a full one: it would empty the capped areas and
# pack their cells against the caps' edges at twice the density around,
# where global routing then overflows. They are removed here, and the
# keep-out stays.
set removed 0
foreach blockage [$block getBlockages] {
  if {[lsearch -exact $kept_blockages $blockage] < 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set created [expr {[llength $corridor_tops] + 1 + [llength $channel_mouths]}]
if {$removed != $created} {
  error "$removed density caps removed after global placement, $created made"
}
puts "density caps removed after global placement: $removed"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $stage_dir/$design_name.odb
