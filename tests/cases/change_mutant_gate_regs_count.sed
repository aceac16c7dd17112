# ----------------------------------------------------------------------
# change_mutant_gate_regs_count.sed   Counts clocked on register writes only
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
s/\.enable      (write_access | (|count_increment) | ~rst_n),/.enable      (write_access | ~rst_n),/
