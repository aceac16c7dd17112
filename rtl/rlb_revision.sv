// ----------------------------------------------------------------------
// rlb_revision.sv   Revision bits from tie cell pairs
// ----------------------------------------------------------------------

module rlb_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Both cells of each pair stay in the layout, so that a bit can be set
  // again by moving its net to the other cell on the lower metals.
  for (genvar k = 0; k < 8; k++) begin : bit_
    logic high;
    logic low;

    sg13g2_tiehi rev_hi (
      .L_HI (high)
    );

    sg13g2_tielo rev_lo (
      .L_LO (low)
    );

    assign revision[k] = VALUE[k] ? high : low;
  end

endmodule
