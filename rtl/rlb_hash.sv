// ----------------------------------------------------------------------
// rlb_hash.sv   Index set of a doubleword address
// ----------------------------------------------------------------------

module rlb_hash (
  input  logic [28:0] address,
  output logic [8:0]  set
);

  logic [19:0] tag;

  assign tag = address[28:9];
  assign set = address[8:0] ^ tag[8:0] ^ tag[17:9] ^ {7'b0, tag[19:18]};

endmodule
