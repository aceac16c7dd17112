# ----------------------------------------------------------------------
# change_mutant_bist_busy_late.sed   Rolled-back BIST busy a cycle after FLUSH_BUSY
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
/^            bist_active   <= 1'b0;$/d
