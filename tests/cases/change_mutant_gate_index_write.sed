# ----------------------------------------------------------------------
# change_mutant_gate_index_write.sed   Port B write registers load a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_index.sv
s/\.enable      (write_ce_d\[w\]),/.enable      (write_ce_q[w]),/
