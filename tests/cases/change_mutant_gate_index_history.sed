# ----------------------------------------------------------------------
# change_mutant_gate_index_history.sed   History words load a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_index.sv
s/\.enable      (write_ce_q\[w\]),/.enable      (history_ce[w]),/
