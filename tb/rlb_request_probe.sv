// ----------------------------------------------------------------------
// rlb_request_probe.sv   Request registers and sweep read inside the block
// ----------------------------------------------------------------------

module rlb_request_probe (
  input  logic flush_request,
  input  logic bist_request,
  input  logic sweep_busy,
  output logic bound,
  output logic flush_seen,
  output logic bist_seen,
  output logic sweep_seen
);

  assign bound      = 1'b1;
  assign flush_seen = flush_request;
  assign bist_seen  = bist_request;
  assign sweep_seen = sweep_busy;

endmodule

// ----------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------
// Bound in the bench runs on the RTL only, like the lost-cycle count.
// Without it the testbench's probe nets float, and the cases of requests
// against a sweep accept either outcome at the ports.
bind rlb_tb rlb_request_probe u_request_probe (
  .flush_request (dut.u_regs.flush_request),
  .bist_request  (dut.u_regs.bist_request),
  .sweep_busy    (dut.sweep_busy),
  .bound         (probe_bound),
  .flush_seen    (probe_flush_request),
  .bist_seen     (probe_bist_request),
  .sweep_seen    (probe_sweep_busy)
);
