# ----------------------------------------------------------------------
# reset_tree_chain.tcl   A chain of buffers on one branch of the clk tree
# ----------------------------------------------------------------------
# expect: ^FAIL rst_n: depth 1[3-9] buffers
# Sourced by scripts/reset_tree_report.tcl ahead of its checks. Nine
# buffers are put in front of the input of one leaf buffer of the rst_n
# tree, so that its eight loads lie four levels and nine buffers from the
# root: 13 buffers in all, over the limit of 12. The leaf buffer and
# its input net are freed from dont_touch for the edit.

set case_tree [lindex [reset_trees] 0]
set case_net [lindex $case_tree 3]
set case_leaf ""
foreach case_entry [reset_tree_loads $case_net] {
  lassign $case_entry case_iterm case_path
  if {[llength $case_path] == 4} {
    set case_leaf [lindex $case_path end]
    break
  }
}
if {$case_leaf eq ""} {
  error "case: no load four buffers deep in the rst_n tree"
}
set case_input ""
foreach case_iterm [$case_leaf getITerms] {
  if {[$case_iterm isInputSignal]} {
    set case_input $case_iterm
  }
}
set case_master [[ord::get_db] findMaster sg13g2_buf_2]
set case_drive [$case_input getNet]
$case_drive setDoNotTouch 0
$case_leaf setDoNotTouch 0
lassign [$case_leaf getLocation] case_x case_y
for {set case_i 1} {$case_i <= 9} {incr case_i} {
  set case_buffer [odb::dbInst_create $block $case_master case_chain_$case_i]
  $case_buffer setLocation $case_x $case_y
  $case_buffer setPlacementStatus PLACED
  set case_out [odb::dbNet_create $block case_chain_net_$case_i]
  foreach case_iterm [$case_buffer getITerms] {
    if {[$case_iterm isInputSignal]} {
      $case_iterm connect $case_drive
    } elseif {[$case_iterm isOutputSignal]} {
      $case_iterm connect $case_out
    }
  }
  set case_drive $case_out
}
$case_input disconnect
$case_input connect $case_drive
