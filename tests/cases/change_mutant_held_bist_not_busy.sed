# ----------------------------------------------------------------------
# change_mutant_held_bist_not_busy.sed   Held BIST request not shown in BIST_BUSY
# ----------------------------------------------------------------------
# file: rtl/rlb.sv
s/(bist_active | bist_held)/(bist_active)/
