# ----------------------------------------------------------------------
# unit_sync_cells_never_ends.sed   Bench that waits before its verdict
# ----------------------------------------------------------------------
# The bench waits for ever before it prints its result, so it must stop
# on its cycle limit.
# file: tests/unit/tb_sync_cells.sv
# bench: tb_sync_cells
# expect: ^FAIL tb_sync_cells: not ended within its limit of [0-9]+ cycles
s/^\(    $display("%0d passed, %0d failed", passed, failed);\)/    wait (1'b0);\n\1/
