# ----------------------------------------------------------------------
# change_mutant_ready_chk_rollback.sed   Checker port ready in the rollback cycle
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign chk_accept_enable = normal \&\& !rollback_now \&\&/assign chk_accept_enable = normal \&\&/
