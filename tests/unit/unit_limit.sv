// ----------------------------------------------------------------------
// unit_limit.sv   Cycle limit of a unit testbench
// ----------------------------------------------------------------------

// Each unit bench instantiates this once, with its name, its clock
// period and a limit in cycles of that clock, set from the bench's own
// length with room. A bench that has not ended at the limit fails with a
// line that names it and the limit, so that make unit cannot hang on it.
// A bench without a clock (tb_ecc) counts its 1 ns steps as cycles.

module unit_limit #(
  parameter string BENCH     = "",
  parameter int    CYCLES    = 0,
  parameter real   PERIOD_NS = 0.0
);

  initial begin
    if (BENCH == "" || CYCLES <= 0 || PERIOD_NS <= 0.0) begin
      $display("FAIL %s: no cycle limit set", BENCH);
      $fatal(1, "unit limit not set");
    end
    #(CYCLES * PERIOD_NS);
    $display("FAIL %s: not ended within its limit of %0d cycles of %0.3f ns", BENCH, CYCLES, PERIOD_NS);
    $fatal(1, "%s failed", BENCH);
  end

  final
    $display("INFO  %s ended after %0.0f of its %0d cycles", BENCH, $realtime / PERIOD_NS, CYCLES);

endmodule
