# ----------------------------------------------------------------------
# change_mutant_held_early.sed   Held request starts inside the sweep
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/request_take \&\& (rollback_now || !normal);/request_take \&\& (rollback_now || mode == MODE_ROLLBACK);/
s/(request_take || request_held) \&\& normal \&\& !rollback_now;/(request_take || request_held) \&\& (normal || mode == MODE_SWEEP) \&\& !rollback_now;/
/A held request is busy and waits/,/flush_is_bist == \$past(request_held_is_bist)));/d
