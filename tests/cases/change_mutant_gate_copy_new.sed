# ----------------------------------------------------------------------
# change_mutant_gate_copy_new.sed   Copy stage 1 loads for new entries only
# ----------------------------------------------------------------------
# file: rtl/rlb_log.sv
s/assign copy_load\[1\] = a_valid \& ~a_read \& ~a_store.is_new;/assign copy_load[1] = a_valid \& ~a_read \& a_store.is_new;/
