# ----------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair at both corners
# ----------------------------------------------------------------------

source flow/open.tcl

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
define_scene slow -liberty $::env(SLOW_LIB_FILES)
define_scene fast -liberty $::env(FAST_LIB_FILES)
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------
# clk enters at the north edge. Its root buffer stands north of the die
# centre, in the strip between the keep-out and the index macros, so
# that the tree spreads from there to both log columns and the north.
set clk_net [[$block findBTerm clk] getNet]
insert_buffer -net [$clk_net getName] -buffer_cell $clock_root_cell \
  -location $clock_root_place -buffer_name clk_root -net_name clk_root

# Legalization moved the new buffer 300 um and more, south of the centre,
# so it is set on the row site at the place asked for and held there.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
lassign [lmap value $clock_root_place {ord::microns_to_dbu $value}] root_x root_y
set root_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$root_y >= [$box yMin] && $root_y < [$box yMax] && $root_x >= [$box xMin] && $root_x < [$box xMax]} {
    set step [$row getSpacing]
    set root_x [expr {[$box xMin] + ($root_x - [$box xMin]) / $step * $step}]
    $root setOrient [$row getOrient]
    $root setLocation $root_x [$box yMin]
    $root setPlacementStatus FIRM
    set root_row [$row getName]
  }
}
if {$root_row eq ""} {
  error "no row holds the clock root place $clock_root_place"
}
puts "clock root [$root getName] at [lmap value [$root getLocation] {expr {$value / 1000.0}}]"

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------
# The read data of every macro is captured in the channel that its pins
# face. The negative latency below is built into the tree as skew, so that
# the macro is clocked ahead of those flops and its read path gains the
# lead.
set macro_clock_pins [macro_clock_pins]
puts "macro clock pins: [llength $macro_clock_pins]"
set_clock_latency [expr {-$macro_clock_lead}] [get_pins $macro_clock_pins]

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# The tool's own options bound the skew and build the pin latencies
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -apply_ndr root_only \
  {*}[format $::env(CTS_TOOL_OPTIONS) $clock_max_skew]
report_cts

# Port budgets count from the mean arrival at the registers once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

puts "before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
add_macro_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement

# Mean of early and late arrival of clk's rising edge at a pin, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set lead_report [open $stage_dir/macro_lead.rpt w]
puts $lead_report [format "%-44s %8s %8s %8s %6s" macro clock capture lead flops]
foreach pin_name $macro_clock_pins {
  if {![string match */A_CLK $pin_name] && ![string match */B_CLK $pin_name]} {
    continue
  }
  set inst_name [file dirname $pin_name]
  set port [string index [file tail $pin_name] 0]
  set captures {}
  foreach end [get_fanout -from [get_pins $inst_name/${port}_DOUT*] -endpoints_only] {
    set end_inst [$end instance]
    if {[get_property $end_inst is_macro]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $end_inst]/CLK]
    if {$arrival ne ""} {
      lappend captures $arrival
    }
  }
  set macro_arrival [clock_arrival $pin_name]
  if {[llength $captures] == 0 || $macro_arrival eq ""} {
    puts $lead_report [format "%-44s %8s" $pin_name "no read data flops"]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  puts $lead_report [format "%-44s %8.3f %8.3f %8.3f %6d" $pin_name $macro_arrival $mean \
    [expr {$mean - $macro_arrival}] [llength $captures]]
}
close $lead_report

report_clock_skew -digits 3
report_clock_latency -digits 3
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt

write_db  $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
