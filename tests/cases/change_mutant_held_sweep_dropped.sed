# ----------------------------------------------------------------------
# change_mutant_held_sweep_dropped.sed   Request during the sweep itself is dropped
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/(normal || mode == MODE_ROLLBACK || mode == MODE_SWEEP)/(normal || mode == MODE_ROLLBACK)/
