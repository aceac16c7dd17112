// ----------------------------------------------------------------------
// rlb_bist_compare.sv   BIST read check of one macro word
// ----------------------------------------------------------------------

module rlb_bist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             compare,
  input  logic             expected,
  input  logic [WIDTH-1:0] data,
  output logic             mismatch
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare & (|(data ^ {WIDTH{expected}}));
    end
  end

endmodule
