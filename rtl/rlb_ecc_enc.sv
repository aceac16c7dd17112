// ----------------------------------------------------------------------
// rlb_ecc_enc.sv   SEC-DED check bits over 103 data bits
// ----------------------------------------------------------------------

module rlb_ecc_enc (
  input  logic [102:0] data,
  output logic [7:0]   check
);

  // Hsiao code. Data bits 0 to 55 take every weight-3 column in ascending
  // order, bits 56 to 102 the first 47 weight-5 columns. The decoder builds
  // the same columns with the same function and must be changed with it.
  function automatic logic [7:0][102:0] parity_rows();
    logic [7:0][102:0] rows;
    int                bit_index;
    int                ones;
    rows      = '0;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int row = 0; row < 8; row++) begin
          ones += (value >> row) & 1;
        end
        if (ones == weight && bit_index < 103) begin
          for (int row = 0; row < 8; row++) begin
            rows[row][bit_index] = ((value >> row) & 1) != 0;
          end
          bit_index++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][102:0] PARITY_ROWS = parity_rows();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & PARITY_ROWS[row]);
    end
  end

endmodule
