# ----------------------------------------------------------------------
# change_mutant_gate_regs_count.sed   Counts clocked on register writes only
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
s/\.enable      (write_access | (|count_increment) | ~reset_done),/.enable      (write_access | ~reset_done),/
