# ----------------------------------------------------------------------
# change_mutant_held_start_in_rollback.sed   Held request starts in a rollback cycle
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^\(  assign request_start *= (request_take || request_held) && normal\) && !rollback_now;/\1;/
