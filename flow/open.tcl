# ----------------------------------------------------------------------
# open.tcl   Libraries, settings and the previous stage's database
# ----------------------------------------------------------------------
# Sourced at the start of every stage after the floorplan.

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_RC)

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

set_routing_layers -signal $signal_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
