# ----------------------------------------------------------------------
# change_mutant_ready_lead_rollback.sed   Lead port ready in the rollback cycle
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign lead_accept_enable = normal \&\& !rollback_now \&\&/assign lead_accept_enable = normal \&\&/
