# ----------------------------------------------------------------------
# change_mutant_ready_lookup_bist.sed   Lookups taken through a BIST request
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/ \&\& !flush_is_bist;/;/
