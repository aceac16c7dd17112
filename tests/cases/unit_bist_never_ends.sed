# ----------------------------------------------------------------------
# unit_bist_never_ends.sed   Bench that waits before its verdict
# ----------------------------------------------------------------------
# The bench waits for ever before it prints its result, so it must stop
# on its cycle limit.
# file: tests/unit/tb_bist.sv
# bench: tb_bist
# expect: ^FAIL tb_bist: not ended within its limit of [0-9]+ cycles
s/^\(    $display("%0d passed, %0d failed", passed, failed);\)/    wait (1'b0);\n\1/
