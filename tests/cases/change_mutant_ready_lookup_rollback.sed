# ----------------------------------------------------------------------
# change_mutant_ready_lookup_rollback.sed   Lookup port ready in the rollback cycle
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign lookup_enable      = normal \&\& !rollback_now \&\&/assign lookup_enable      = normal \&\&/
