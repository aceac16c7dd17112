// ----------------------------------------------------------------------
// rlb_ecc_dec.sv   SEC-DED decode and single-bit correction
// ----------------------------------------------------------------------

module rlb_ecc_dec (
  input  logic [102:0] data,
  input  logic [7:0]   check,
  output logic [102:0] corrected,
  output logic         single_error,
  output logic         double_error
);

  // Columns of the code, built exactly as in the encoder
  function automatic logic [102:0][7:0] data_columns();
    logic [102:0][7:0] columns;
    int                bit_index;
    int                ones;
    columns   = '0;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        ones = 0;
        for (int row = 0; row < 8; row++) begin
          ones += (value >> row) & 1;
        end
        if (ones == weight && bit_index < 103) begin
          columns[bit_index] = 8'(value);
          bit_index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [102:0][7:0] DATA_COLUMNS = data_columns();

  logic [7:0]   expected_check;
  logic [7:0]   syndrome;
  logic [102:0] data_flip;
  logic [7:0]   check_flip;

  // Syndrome
  rlb_ecc_enc u_encode (
    .data  (data),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ check;

  // Column match
  always_comb begin
    for (int bit_index = 0; bit_index < 103; bit_index++) begin
      data_flip[bit_index] = syndrome == DATA_COLUMNS[bit_index];
    end
    for (int row = 0; row < 8; row++) begin
      check_flip[row] = syndrome == 8'(1 << row);
    end
  end

  // Correction and flags
  assign corrected    = data ^ data_flip;
  assign single_error = |{data_flip, check_flip};
  assign double_error = (syndrome != 8'd0) & ~single_error;

endmodule
