# ----------------------------------------------------------------------
# unit_held_rollback_start_in_expiry.sed   Held request starts in a rollback
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
# bench: tb_held_rollback
s/^\(  assign request_start *= \)(request_take || request_held) && normal && !rollback_now;/\1((request_take \&\& !rollback_now) || request_held) \&\& normal;/
