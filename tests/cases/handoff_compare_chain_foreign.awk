# ----------------------------------------------------------------------
# handoff_compare_chain_foreign.awk   A flop of chain 1 inserted into chain 0
# ----------------------------------------------------------------------
# view: rlb_scan_chains.txt
# expect: ^FAIL handoff_compare: rlb_scan_chains.txt against release 3.1: chain 0 moves or adds

# The first flop of chain 1 also stands at position 5 of chain 0
$1 == "1" && $2 == "0" && first == "" { first = $3 }
{ lines[NR] = $0 }
END {
  for (n = 1; n <= NR; n++) {
    split(lines[n], field, " ")
    if (field[1] == "0" && field[2] == "5") {
      print "0 5 " first
    }
    print lines[n]
  }
}
