# ----------------------------------------------------------------------
# unit_held_rollback_rolled_back.sed   Further rollback ends a held request
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
# bench: tb_held_rollback
s/^      if (rollback_now && flush_state != FLUSH_IDLE) begin/      if (rollback_now \&\& (flush_state != FLUSH_IDLE || (request_held \&\& normal))) begin/
