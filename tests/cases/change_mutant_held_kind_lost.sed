# ----------------------------------------------------------------------
# change_mutant_held_kind_lost.sed   Held request starts as a flush whatever its kind
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^\(  assign request_start_is_bist = \)request_held ? request_held_is_bist : bist_request;/\1bist_request;/
