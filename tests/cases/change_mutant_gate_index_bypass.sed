# ----------------------------------------------------------------------
# change_mutant_gate_index_bypass.sed   Bypass words load only after a set match
# ----------------------------------------------------------------------
# file: rtl/rlb_index.sv
s/\.enable      (history_ce\[w\]),/.enable      (bypass_q[w]),/
