# ----------------------------------------------------------------------
# change_mutant_interval_at_open.sed   Length held from the opening of the half
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign taken_length = open_stored ? held_length : interval_length;/assign taken_length = open_valid ? held_length : interval_length;/
