# ----------------------------------------------------------------------
# change_mutant_interval_flag_pulse.sed   Stored flag for one cycle only
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/open_stored <= place || (open_stored \&\& open_valid);/open_stored <= place;/
