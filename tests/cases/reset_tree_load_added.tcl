# ----------------------------------------------------------------------
# reset_tree_load_added.tcl   A logic flop joined to the clk tree
# ----------------------------------------------------------------------
# expect: ^FAIL rst_n: [0-9]+ loads besides spare flops, [0-9]+ when the tree was built
# Sourced by scripts/reset_tree_report.tcl ahead of its checks. A reset
# pin of the pclk tree moves to a leaf net of the rst_n tree, so that
# tree has one load more than it was built for that is not a spare flop.

set case_clk_tree [lindex [reset_trees] 0]
set case_apb_tree [lindex [reset_trees] 1]
lassign [lindex [reset_tree_loads [lindex $case_apb_tree 3]] 0] case_load case_path
lassign [lindex [reset_tree_loads [lindex $case_clk_tree 3]] 0] case_leaf case_leaf_path
set case_net [$case_leaf getNet]
$case_net setDoNotTouch 0
[$case_load getNet] setDoNotTouch 0
$case_load disconnect
$case_load connect $case_net
