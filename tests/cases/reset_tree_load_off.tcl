# ----------------------------------------------------------------------
# reset_tree_load_off.tcl   A load of the pclk tree driven past the tree
# ----------------------------------------------------------------------
# expect: ^FAIL presetn: 1 of [0-9]+ loads not reached through the tree
# Sourced by scripts/reset_tree_report.tcl ahead of its checks. One load
# of the presetn tree is taken off its leaf net and driven by a buffer of
# its own, straight from the root, as a repair might have done. Both
# nets are freed from dont_touch for the edit.

set case_tree [lindex [reset_trees] 1]
set case_net [lindex $case_tree 3]
lassign [lindex [reset_tree_loads $case_net] 0] case_load case_path
$case_net setDoNotTouch 0
[$case_load getNet] setDoNotTouch 0
set case_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] case_bypass]
$case_buffer setLocation {*}[[$case_load getInst] getLocation]
$case_buffer setPlacementStatus PLACED
set case_out [odb::dbNet_create $block case_bypass_net]
foreach case_iterm [$case_buffer getITerms] {
  if {[$case_iterm isInputSignal]} {
    $case_iterm connect $case_net
  } elseif {[$case_iterm isOutputSignal]} {
    $case_iterm connect $case_out
  }
}
$case_load disconnect
$case_load connect $case_out
