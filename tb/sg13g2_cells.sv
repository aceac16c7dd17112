// ----------------------------------------------------------------------
// sg13g2_cells.sv   Behavioural clock-gate cell for simulation
// ----------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Enable latch, transparent while CLK is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
