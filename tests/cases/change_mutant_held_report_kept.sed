# ----------------------------------------------------------------------
# change_mutant_held_report_kept.sed   BIST result kept by a held BIST request
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^\(          if (\)request_take && bist_request) begin/\1request_start \&\& request_start_is_bist) begin/
