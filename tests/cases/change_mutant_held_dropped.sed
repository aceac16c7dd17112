# ----------------------------------------------------------------------
# change_mutant_held_dropped.sed   Request meeting a rollback is dropped
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^\(  assign request_wait *= request_take && \)(rollback_now || !normal);/\11'b0;/
