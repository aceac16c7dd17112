// ----------------------------------------------------------------------
// sg13g2_cells.sv   Behavioural kit cells for simulation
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

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
