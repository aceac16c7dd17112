# ----------------------------------------------------------------------
# change_mutant_held_not_busy.sed   Held request not shown in FLUSH_BUSY
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^\(  assign flush_busy *= flush_state != FLUSH_IDLE\) || request_held;/\1;/
