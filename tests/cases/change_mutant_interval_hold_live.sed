# ----------------------------------------------------------------------
# change_mutant_interval_hold_live.sed   Hold register loads INTERVAL itself
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/held_length <= taken_length;/held_length <= interval_length;/
