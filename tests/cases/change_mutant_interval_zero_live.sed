# ----------------------------------------------------------------------
# change_mutant_interval_zero_live.sed   INTERVAL 0 acts as 1 at once
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/assign length       = taken_length == 16'd0 ? 16'd1 : taken_length;/assign length       = interval_length == 16'd0 ? 16'd1 : taken_length;/
