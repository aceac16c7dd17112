# ----------------------------------------------------------------------
# change_mutant_gate_interval_copy.sed   Lead signature saved a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_interval.sv
/^  logic copy_clk;/a\
  logic copy_late;\
  always_ff @(posedge clk) copy_late <= copy_valid;
s/\.enable      (copy_valid),/.enable      (copy_late),/
