# ----------------------------------------------------------------------
# unit_held_rollback_never_ends.sed   Checker that offers without end
# ----------------------------------------------------------------------
# The last flush case of the bench, with WATCHDOG at 1, keeps the checker
# offering until a million releases have met a further rollback. Each
# release meets one, so the case never ends, and the bench must stop on
# its cycle limit.
# file: tests/unit/tb_held_rollback.sv
# bench: tb_held_rollback
# expect: ^FAIL tb_held_rollback: not ended within its limit of [0-9]+ cycles
s/^    held_case(1'b0, 16'd1, AT_SWEEP, 2);/    held_case(1'b0, 16'd1, AT_SWEEP, 1000000);/
