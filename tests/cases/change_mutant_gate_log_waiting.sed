# ----------------------------------------------------------------------
# change_mutant_gate_log_waiting.sed   Placed-store queue loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_log.sv
/^  logic waiting_clk;/a\
  logic place_late;\
  always_ff @(posedge clk) place_late <= place;
s/\.enable      (place),/.enable      (place_late),/
