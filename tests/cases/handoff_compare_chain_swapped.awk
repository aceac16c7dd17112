# ----------------------------------------------------------------------
# handoff_compare_chain_swapped.awk   Two flops of chain 0 swapped
# ----------------------------------------------------------------------
# view: rlb_scan_chains.txt
# expect: ^FAIL handoff_compare: rlb_scan_chains.txt against release 3.1: chain 0 moves or adds

# The flops at positions 10 and 11 of chain 0 change places
$1 == "0" && $2 == "10" { held = $3; next }
$1 == "0" && $2 == "11" { print "0 10 " $3; print "0 11 " held; next }
{ print }
