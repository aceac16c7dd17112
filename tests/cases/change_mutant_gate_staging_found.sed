# ----------------------------------------------------------------------
# change_mutant_gate_staging_found.sed   Staging search result loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_staging.sv
/^  logic found_clk;/a\
  logic found_late;\
  always_ff @(posedge clk) found_late <= found_valid;
s/\.enable      (found_valid),/.enable      (found_late),/
