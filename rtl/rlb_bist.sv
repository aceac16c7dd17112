// ----------------------------------------------------------------------
// rlb_bist.sv   March C- over the log and index macros
// ----------------------------------------------------------------------

module rlb_bist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  output logic           busy,
  output logic           done,
  output logic           pass,
  output logic [11:0]    fail,
  output logic           bist_en,

  output logic           log_ce,
  output logic           log_we,
  output logic [8:0]     log_addr,
  output logic [63:0]    log_wdata,

  output logic           idx_rd_ce,
  output logic [8:0]     idx_rd_addr,
  output logic           idx_wr_ce,
  output logic [8:0]     idx_wr_addr,
  output logic [31:0]    idx_wr_data,

  // Read checks beside the macros
  output logic           capture,
  output logic           compare,
  output logic           expected,
  input  logic [7:0]     log_mismatch,
  input  logic [3:0]     idx_mismatch
);

  // March elements
  //   0  any  (w0)
  //   1  up   (r0, w1)
  //   2  up   (r1, w0)
  //   3  down (r0, w1)
  //   4  down (r1, w0)
  //   5  any  (r0)
  // Value 0 is the all-zero word and value 1 the all-one word.

  logic [2:0]   element;
  logic         second_op;
  logic [8:0]   address;
  logic         read_op;
  logic         write_op;
  logic         op_value;

  logic         element_down;
  logic         element_single;
  logic         last_address;
  logic         last_op;
  logic [2:0]   element_next;
  logic         second_op_next;
  logic [8:0]   address_next;
  logic         element_next_down;

  logic         check_issue;
  logic         expect_issue;
  logic         check_capture;
  logic         expect_capture;
  logic         check_result;

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign element_single = (element == 3'd0) | (element == 3'd5);
  assign last_address   = element_down ? (address == 9'd0) : (address == 9'd511);
  assign last_op        = (element == 3'd5) & last_address;

  always_comb begin
    element_next   = element;
    second_op_next = 1'b0;
    address_next   = element_down ? address - 9'd1 : address + 9'd1;
    if (!element_single && !second_op) begin
      second_op_next = 1'b1;
      address_next   = address;
    end else if (last_address) begin
      element_next = element + 3'd1;
      address_next = element_next_down ? 9'd511 : 9'd0;
    end
  end

  assign element_next_down = (element_next == 3'd3) | (element_next == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 9'd0;
      read_op   <= 1'b0;
      write_op  <= 1'b0;
      op_value  <= 1'b0;
    end else if (start && !busy) begin
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 9'd0;
      read_op   <= 1'b0;
      write_op  <= 1'b1;
      op_value  <= 1'b0;
    end else if (read_op || write_op) begin
      element   <= element_next;
      second_op <= second_op_next;
      address   <= address_next;
      read_op   <= ~last_op & (element_next != 3'd0) & ~second_op_next;
      write_op  <= ~last_op & ((element_next == 3'd0) | second_op_next);
      if (second_op_next) begin
        op_value <= (element_next == 3'd1) | (element_next == 3'd3);
      end else begin
        op_value <= (element_next == 3'd2) | (element_next == 3'd4);
      end
    end
  end

  // Macro ports
  assign bist_en     = busy;
  assign log_ce      = read_op | write_op;
  assign log_we      = write_op;
  assign log_addr    = address;
  assign log_wdata   = {64{op_value}};
  assign idx_rd_ce   = read_op;
  assign idx_rd_addr = address;
  assign idx_wr_ce   = write_op;
  assign idx_wr_addr = address;
  assign idx_wr_data = {32{op_value}};

  // ----------------------------------------------------------------------
  // Compare pipeline
  // ----------------------------------------------------------------------

  // Read data leaves the macros late in the cycle after the read edge. It
  // is captured beside the macros, compared there a cycle later, and only
  // the registered mismatch of each macro comes back here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue    <= 1'b0;
      expect_issue   <= 1'b0;
      check_capture  <= 1'b0;
      expect_capture <= 1'b0;
      check_result   <= 1'b0;
    end else begin
      check_issue    <= read_op;
      expect_issue   <= op_value;
      check_capture  <= check_issue;
      expect_capture <= expect_issue;
      check_result   <= check_capture;
    end
  end

  assign capture  = check_issue;
  assign compare  = check_capture;
  assign expected = expect_capture;

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      pass    <= 1'b0;
      fail    <= '0;
    end else if (start && !busy) begin
      busy    <= 1'b1;
      done    <= 1'b0;
      pass    <= 1'b0;
      fail    <= '0;
    end else if (busy) begin
      fail <= fail | {idx_mismatch, log_mismatch};
      if (!read_op && !write_op && !check_issue && !check_capture && !check_result) begin
        busy    <= 1'b0;
        done    <= 1'b1;
        pass    <= fail == 12'd0;
      end
    end
  end

endmodule
