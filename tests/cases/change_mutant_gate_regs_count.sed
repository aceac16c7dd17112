# ----------------------------------------------------------------------
# change_mutant_gate_regs_count.sed   Counts clocked on register writes only
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
s/\.enable      (write_access | (|count_increment)),/.enable      (write_access),/
