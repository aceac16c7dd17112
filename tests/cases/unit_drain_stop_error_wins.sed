# ----------------------------------------------------------------------
# unit_drain_stop_error_wins.sed   Error response wins over a bad entry
# ----------------------------------------------------------------------
# file: rtl/rlb_drain.sv
# bench: tb_drain_stop
s/      if (stop_bad) begin/      if (stop_bad \&\& !(response \&\& response_code[1])) begin/
