# ----------------------------------------------------------------------
# change_mutant_gate_drain_pending.sed   Outstanding-write queue loads a cycle late
# ----------------------------------------------------------------------
# file: rtl/rlb_drain.sv
/^  logic pending_clk;/a\
  logic send_late;\
  always_ff @(posedge clk) send_late <= send;
/^  logic pending_clk;/,/^  );/s/\.enable      (send),/.enable      (send_late),/
