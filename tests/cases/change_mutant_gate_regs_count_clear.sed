# ----------------------------------------------------------------------
# change_mutant_gate_regs_count_clear.sed   Counts clocked on increments only
# ----------------------------------------------------------------------
# file: rtl/rlb_regs.sv
s/\.enable      (write_access | (|count_increment) | ~reset_done),/.enable      ((|count_increment) | ~reset_done),/
