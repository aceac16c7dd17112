# ----------------------------------------------------------------------
# change_mutant_watchdog_enable_early.sed   Expiry enable not delayed
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/watch_due_on    <= watch_on;/watch_due_on    <= watchdog_limit != 16'd0;/
