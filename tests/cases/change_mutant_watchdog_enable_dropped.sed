# ----------------------------------------------------------------------
# change_mutant_watchdog_enable_dropped.sed   Expiry qualified by the old enable
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign watch_expiry  = watch_run \&\& watch_due \&\& watch_due_on;/assign watch_expiry  = watch_run \&\& watch_due \&\& watch_on;/
