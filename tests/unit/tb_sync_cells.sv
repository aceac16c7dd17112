// ----------------------------------------------------------------------
// tb_sync_cells.sv   Unit bench of synchronizers and clock gate
// ----------------------------------------------------------------------

module tb_sync_cells;

  logic       clk;
  logic       rst_n;
  logic [2:0] d;
  logic [2:0] q;
  logic       rst_n_in;
  logic       test_mode;
  logic       rst_n_out;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;

  int passed;
  int failed;
  int gated_edges;

  rlb_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  rlb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  rlb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    gated_edges = 0;
    rst_n       = 1'b0;
    d           = 3'b000;
    rst_n_in    = 1'b0;
    test_mode   = 1'b0;
    enable      = 1'b0;
    test_enable = 1'b0;

    // Data synchronizer
    repeat (2) @(negedge clk);
    check(q == 3'b101, "sync reset value");
    rst_n = 1'b1;
    @(negedge clk);
    check(q == 3'b101, "sync holds the reset value for one edge");
    @(negedge clk);
    check(q == 3'b000, "sync takes d after two edges");
    d = 3'b110;
    @(negedge clk);
    check(q == 3'b000, "sync holds after one edge");
    @(negedge clk);
    check(q == 3'b110, "sync passes after two edges");
    #1;
    rst_n = 1'b0;
    #1;
    check(q == 3'b101, "sync resets at once");
    rst_n = 1'b1;

    // Reset synchronizer
    check(!rst_n_out, "reset held");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(negedge clk);
    check(!rst_n_out, "reset released not after one edge");
    @(negedge clk);
    check(rst_n_out, "reset released after two edges");
    #1;
    rst_n_in = 1'b0;
    #1;
    check(!rst_n_out, "reset asserted at once");
    test_mode = 1'b1;
    #1;
    rst_n_in = 1'b1;
    #1;
    check(rst_n_out, "test mode bypass follows the input");
    rst_n_in = 1'b0;
    #1;
    check(!rst_n_out, "test mode bypass follows the input low");
    test_mode = 1'b0;

    // Clock gate
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check(gated_edges == 0, "gate closed");
    enable = 1'b1;
    repeat (10) @(negedge clk);
    check(gated_edges == 10, "gate open");
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (10) @(negedge clk);
    check(gated_edges == 20, "gate held open in test");
    test_enable = 1'b0;
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(!gated_clk, "no glitch when enable rises with the clock high");
    @(negedge clk);
    check(gated_edges == 20, "enable counted from the next edge");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_sync_cells failed");
    end
    $finish;
  end

  // Limit in clk cycles, with room over the bench's own length (ends after 41)
  unit_limit #(.BENCH("tb_sync_cells"), .CYCLES(100), .PERIOD_NS(8.0)) u_limit ();

endmodule
