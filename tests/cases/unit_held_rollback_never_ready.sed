# ----------------------------------------------------------------------
# unit_held_rollback_never_ready.sed   READY never set after the clear
# ----------------------------------------------------------------------
# The interval unit leaves its clear without setting ready, so the
# bench's first reset waits for ever, and the bench must stop on its
# cycle limit.
# file: rtl/rlb_interval.sv
# bench: tb_held_rollback
# expect: ^FAIL tb_held_rollback: not ended within its limit of [0-9]+ cycles
s/^            ready <= 1'b1;/            ready <= 1'b0;/
