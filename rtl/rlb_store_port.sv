// ----------------------------------------------------------------------
// rlb_store_port.sv   Store input register and CRC-32 signature
// ----------------------------------------------------------------------

module rlb_store_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_valid,
  output logic        core_ready,
  input  logic [31:0] core_addr,
  input  logic [63:0] core_data,
  input  logic [7:0]  core_strb,
  input  logic        accept_enable,

  output logic        out_valid,
  output logic [31:0] out_addr,
  output logic [63:0] out_data,
  output logic [7:0]  out_strb,
  input  logic        flush_pipe,

  input  logic        fold_valid,
  input  logic [31:0] fold_addr,
  input  logic [63:0] fold_data,
  input  logic [7:0]  fold_strb,
  input  logic        sig_restart,
  output logic [31:0] signature
);

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  // The port is sampled on every edge and the acceptance is worked out one
  // stage later from the ready shown with it. Valid then drives one flop
  // instead of the enables of the whole register.
  logic        offered;
  logic        ready_before;
  logic [28:0] input_addr;
  logic [63:0] input_data;
  logic [7:0]  input_strb;

  always_ff @(posedge clk) begin
    input_addr <= core_addr[31:3];
    input_data <= core_data;
    input_strb <= core_strb;
  end

  // A store taken on an edge always finds room downstream, so ready only
  // follows the enable, which looks ahead of the stores still to come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered      <= 1'b0;
      ready_before <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      offered      <= core_valid;
      ready_before <= core_ready & ~flush_pipe;
      core_ready   <= accept_enable;
    end
  end

  // Downstream stream
  assign out_valid = offered & ready_before;
  assign out_addr  = {input_addr, 3'b000};
  assign out_data  = input_data;
  assign out_strb  = input_strb;

  // ----------------------------------------------------------------------
  // Signature
  // ----------------------------------------------------------------------

  localparam int          FOLD_BITS  = 104;
  localparam int          STATE_BITS = 32;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Each state bit after one fold is the parity of a fixed set of the old
  // state bits and fold bits. The sets are found by running the bit-serial
  // reflected CRC once for every single-bit input, so the logic is one
  // balanced XOR tree per bit instead of 104 chained steps.
  function automatic logic [STATE_BITS-1:0][STATE_BITS+FOLD_BITS-1:0] fold_matrix();
    logic [STATE_BITS-1:0][STATE_BITS+FOLD_BITS-1:0] matrix;
    logic [STATE_BITS-1:0]                           state;
    logic                                            feedback;
    matrix = '0;
    for (int column = 0; column < STATE_BITS + FOLD_BITS; column++) begin
      state = '0;
      if (column < STATE_BITS) begin
        state[column] = 1'b1;
      end
      for (int step = 0; step < FOLD_BITS; step++) begin
        feedback = state[0] ^ (column == STATE_BITS + step);
        state    = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
      for (int row = 0; row < STATE_BITS; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [STATE_BITS-1:0][STATE_BITS+FOLD_BITS-1:0] FOLD_MATRIX = fold_matrix();

  logic [63:0]                      strobe_mask;
  logic [FOLD_BITS-1:0]             fold_bits;
  logic [STATE_BITS-1:0]            fold_start;
  logic [STATE_BITS+FOLD_BITS-1:0]  fold_input;
  logic [STATE_BITS-1:0]            folded;

  // Fold input, address bit 0 first
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      strobe_mask[8*lane +: 8] = {8{fold_strb[lane]}};
    end
  end

  assign fold_bits  = {fold_strb, fold_data & strobe_mask, fold_addr[31:3], 3'b000};
  assign fold_start = sig_restart ? '1 : signature;
  assign fold_input = {fold_bits, fold_start};

  always_comb begin
    for (int row = 0; row < STATE_BITS; row++) begin
      folded[row] = ^(fold_input & FOLD_MATRIX[row]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '1;
    end else if (fold_valid) begin
      signature <= folded;
    end else if (sig_restart) begin
      signature <= '1;
    end
  end

endmodule
