# ----------------------------------------------------------------------
# synth.tcl   Synthesis of rlb at the slow corner
# ----------------------------------------------------------------------
# Run from the project root. Inputs come from the environment, which
# tools.mk sets.

set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# Cells first, since the first file sets the units, then the macros.
# Scan flops are swapped in at the floorplan, and clock gates come only
# from the wrapper that instantiates them.
set dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_2
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}
read_liberty -dont_use $dont_use $::env(SLOW_LIB_CELLS)
foreach lib $::env(SLOW_LIB_MACROS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# Registers keep their names, polarity and number, so that the sign-off
# structure check and the equivalence check can pair them. State codes stay
# as written by default. set_state_encoding is left out, because even its
# keep setting drops the enable cells settled on the text (347 more cells).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_retiming -off
set_register_copies -off

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------
# Bits of unpacked arrays take the names that Yosys with slang gives them
# (m[31] over a whole array, m[3][7] in a memory), because the sign-off rtl
# check pairs registers by those names.
read_rtl -arrays bits -top $top {*}$rtl_files
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

# Both tie cells of each revision bit stay, the unused one too, and the
# bit's constant is not folded into the read logic
set revision_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *u_revision*]
set_dont_touch $revision_cells
puts "Revision cells kept: [llength $revision_cells]"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results             > $out_dir/results.rpt
report_cell_usage -flat    > $out_dir/cell_usage.rpt
report_checks -path_count 20 -format end > $out_dir/timing_ends.rpt
report_checks -path_count 5 > $out_dir/timing_paths.rpt

# ----------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------
# Logic cells leave out buffers, macros, flops, clock gates and ties.
set counts [dict create all 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  switch -glob $master {
    RM_IHPSG13_*   { dict incr counts macros }
    sg13g2_*df*    { dict incr counts flops }
    sg13g2_slgcp_* { dict incr counts clock_gates }
    sg13g2_buf_*   { dict incr counts buffers }
    sg13g2_tie*    { dict incr counts ties }
    default        { dict incr counts logic }
  }
}
set count_file [open $out_dir/cell_counts.txt w]
dict for {kind count} $counts {
  puts $count_file [format "%-12s %7d" $kind $count]
}
close $count_file
