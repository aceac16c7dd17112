# ----------------------------------------------------------------------
# change_mutant_held_fatal_cancel.sed   Held request dropped when FATAL rises
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
s/^      end else if (request_start) begin$/      end else if (request_start || rlb.fatal != 2'd0) begin/
/!\$past(request_held && !normal) || request_held);$/d
