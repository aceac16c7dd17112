# ----------------------------------------------------------------------
# change_mutant_held_start_unsettled.sed   Held flush ends before its first store is placed
# ----------------------------------------------------------------------
# The held start skips the settle, and an open interval with stores
# counts as empty, so the flush completes with that store left open.
# file: rtl/rlb_interval.sv
s/^            flush_state       <= FLUSH_SETTLE;$/            flush_state       <= request_held ? FLUSH_PLACE : FLUSH_SETTLE;/
s/flush_state == FLUSH_SETTLE && flush_is_bist/flush_state != FLUSH_IDLE \&\& flush_is_bist/
s/(state\[h\] == HALF_FREE || (state\[h\] == HALF_OPEN && count\[h\] == 16'd0))/(state[h] == HALF_FREE || state[h] == HALF_OPEN)/
