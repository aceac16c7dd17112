// ----------------------------------------------------------------------
// rlb_request_probe.sv   Request registers, busy bits and sweep inside the block
// ----------------------------------------------------------------------

module rlb_request_probe (
  input  logic flush_request,
  input  logic bist_request,
  input  logic sweep_busy,
  input  logic flush_busy,
  input  logic bist_busy,
  output logic bound,
  output logic flush_seen,
  output logic bist_seen,
  output logic sweep_seen,
  output logic flush_busy_seen,
  output logic bist_busy_seen
);

  assign bound      = 1'b1;
  assign flush_seen = flush_request;
  assign bist_seen  = bist_request;
  assign sweep_seen = sweep_busy;

  // STATUS bits 1 and 3 as the registers read them
  assign flush_busy_seen = flush_busy;
  assign bist_busy_seen  = bist_busy;

endmodule

// ----------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------
// Bound in the bench runs on the RTL only, like the lost-cycle count.
// Without it the testbench's probe nets float, and the cases of requests
// against a sweep accept either outcome at the ports.
bind rlb_tb rlb_request_probe u_request_probe (
  .flush_request   (dut.u_regs.flush_request),
  .bist_request    (dut.u_regs.bist_request),
  .sweep_busy      (dut.sweep_busy),
  .flush_busy      (dut.u_regs.flush_busy),
  .bist_busy       (dut.u_regs.bist_busy),
  .bound           (probe_bound),
  .flush_seen      (probe_flush_request),
  .bist_seen       (probe_bist_request),
  .sweep_seen      (probe_sweep_busy),
  .flush_busy_seen (probe_flush_busy),
  .bist_busy_seen  (probe_bist_busy)
);
