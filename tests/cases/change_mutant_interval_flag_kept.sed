# ----------------------------------------------------------------------
# change_mutant_interval_flag_kept.sed   Stored flag kept past the interval
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/open_stored <= place || (open_stored \&\& open_valid);/open_stored <= place || open_stored;/
