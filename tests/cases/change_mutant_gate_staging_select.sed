# ----------------------------------------------------------------------
# change_mutant_gate_staging_select.sed   Staging search select loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_staging.sv
s/\.enable      (search_valid),/.enable      (found_valid),/
