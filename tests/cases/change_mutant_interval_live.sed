# ----------------------------------------------------------------------
# change_mutant_interval_live.sed   Open interval follows INTERVAL again
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign taken_length = open_stored ? held_length : interval_length;/assign taken_length = interval_length;/
