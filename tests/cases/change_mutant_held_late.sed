# ----------------------------------------------------------------------
# change_mutant_held_late.sed   Held request starts a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
/^  assign request_start  /i\
  logic normal_before;\
  always_ff @(posedge clk) normal_before <= normal;
s/(request_take || request_held) \&\& normal \&\& !rollback_now;/(request_take || request_held) \&\& normal \&\& normal_before \&\& !rollback_now;/
/A held request is busy and waits/,/flush_is_bist == \$past(request_held_is_bist)));/d
