# ----------------------------------------------------------------------
# handoff_timing.tcl   Timing model of the block at one corner
# ----------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set design_name rlb
set corner      $::env(CORNER)
set model_dir   $handoff_dir/lib
set sdc_dir     $handoff_dir/lib/sdc_$corner

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $handoff_dir/spef/${design_name}_$corner.spef
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------
# The model would count a driving cell of the slow library into every
# arc, at every corner. The functional mode's files are therefore read
# from copies without set_driving_cell, and the parent's own drivers
# time the ports.
file mkdir $sdc_dir
set file   [open constraints/rlb_common.sdc]
set common [read $file]
close $file
set kept {}
foreach line [split $common "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    lappend kept $line
  }
}
set file [open $sdc_dir/rlb_common.sdc w]
puts -nonewline $file [join $kept "\n"]
close $file

set file [open constraints/rlb_func.sdc]
set func [read $file]
close $file
set sourced [regsub -line {^source constraints/rlb_common.sdc$} $func "source $sdc_dir/rlb_common.sdc" func]
if {$sourced != 1 || [regexp {set_driving_cell} $func]} {
  error "rlb_func.sdc does not source rlb_common.sdc exactly once"
}
set file [open $sdc_dir/rlb_func.sdc w]
puts -nonewline $file $func
close $file

set ::clock_tree_built 1
read_sdc $sdc_dir/rlb_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3

set model $model_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model

set file [open $model]
set text [read $file]
close $file
set file [open $model w]
puts $file "/* Written by scripts/handoff_timing.tcl (write_timing_model) at the $corner corner, functional mode,"
puts $file "   from $::env(STAGE_IN) without set_driving_cell */"
puts -nonewline $file $text
close $file
