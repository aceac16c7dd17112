# ----------------------------------------------------------------------
# change_mutant_staging_group.sed   Store data reaches the next group
# ----------------------------------------------------------------------
# file: rtl/rlb_staging.sv
s/assign group_data\[g\] = in_data \& {64{write \&\& tail\[PW-1:2\] == (PW-2)'(g)}};/assign group_data[g] = in_data \& {64{write \&\& tail[PW-1:2] == (PW-2)'(g + 1)}};/
