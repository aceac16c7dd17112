// ----------------------------------------------------------------------
// tb_bist.sv   Unit bench of the BIST with macros and compares
// ----------------------------------------------------------------------

module tb_bist;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         busy;
  logic         done;
  logic         pass;
  logic [11:0]  fail;
  logic         bist_en;
  logic         log_ce;
  logic         log_we;
  logic [8:0]   log_addr;
  logic [63:0]  log_wdata;
  logic [511:0] log_rdata;
  logic         idx_rd_ce;
  logic [8:0]   idx_rd_addr;
  logic         idx_wr_ce;
  logic [8:0]   idx_wr_addr;
  logic [31:0]  idx_wr_data;
  logic [127:0] idx_rd_data;
  logic         capture;
  logic         compare;
  logic         expected;
  logic [7:0]   log_mismatch;
  logic [3:0]   idx_mismatch;

  logic         func_ce;
  logic         func_we;
  logic [8:0]   func_addr;
  logic [63:0]  func_wdata;

  int passed;
  int failed;

  rlb_bist dut (.*);

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  for (genvar macro = 0; macro < 8; macro++) begin : gen_log
    rlb_sram_1p512x64 u_log (
      .clk        (clk),
      .ce         (func_ce),
      .we         (func_we),
      .addr       (func_addr),
      .wdata      (func_wdata),
      .rdata      (log_rdata[64*macro +: 64]),
      .bist_en    (bist_en),
      .bist_ce    (log_ce),
      .bist_we    (log_we),
      .bist_addr  (log_addr),
      .bist_wdata (log_wdata)
    );

    // Capture and compare as beside the bank
    logic [63:0] captured;

    always_ff @(posedge clk) begin
      if (capture) begin
        captured <= log_rdata[64*macro +: 64];
      end
    end

    rlb_bist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk      (clk),
      .rst_n    (rst_n),
      .compare  (compare),
      .expected (expected),
      .data     (captured),
      .mismatch (log_mismatch[macro])
    );
  end

  for (genvar way = 0; way < 4; way++) begin : gen_idx
    rlb_sram_2p512x32 u_idx (
      .clk          (clk),
      .rd_ce        (func_ce & ~func_we),
      .rd_addr      (func_addr),
      .rd_data      (idx_rd_data[32*way +: 32]),
      .wr_ce        (func_ce & func_we),
      .wr_addr      (func_addr),
      .wr_data      (func_wdata[31:0] ^ 32'(way)),
      .bist_en      (bist_en),
      .bist_rd_ce   (idx_rd_ce),
      .bist_rd_addr (idx_rd_addr),
      .bist_wr_ce   (idx_wr_ce),
      .bist_wr_addr (idx_wr_addr),
      .bist_wr_data (idx_wr_data)
    );

    logic [31:0] captured;

    always_ff @(posedge clk) begin
      if (capture) begin
        captured <= idx_rd_data[32*way +: 32];
      end
    end

    rlb_bist_compare #(
      .WIDTH (32)
    ) u_compare (
      .clk      (clk),
      .rst_n    (rst_n),
      .compare  (compare),
      .expected (expected),
      .data     (captured),
      .mismatch (idx_mismatch[way])
    );
  end

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // ----------------------------------------------------------------------
  // Stuck-at cells
  // ----------------------------------------------------------------------

  // The cell is set back to its stuck value after every edge, so whatever
  // the march writes there reads back stuck.
  logic fault_log5_high;
  logic fault_log2_low;
  logic fault_way2_low;
  logic fault_way0_high;
  logic fault_way3_last;

  always @(negedge clk) begin
    if (fault_log5_high) begin
      gen_log[5].u_log.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b1;
    end
    if (fault_log2_low) begin
      gen_log[2].u_log.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][63] = 1'b0;
    end
    if (fault_way2_low) begin
      gen_idx[2].u_idx.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][31] = 1'b0;
    end
    if (fault_way0_high) begin
      gen_idx[0].u_idx.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][0] = 1'b1;
    end
    // Only the final read of the march sees this one
    if (fault_way3_last && dut.element == 3'd5) begin
      gen_idx[3].u_idx.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][9] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Strobes
  // ----------------------------------------------------------------------

  // Every BIST read is captured on the edge after the macro read and
  // compared on the edge after that, and a mismatch stands only in the
  // cycle after a compare.
  int   reads;
  int   captures;
  int   compares;
  int   strobe_errors;
  logic read_pending;
  logic capture_pending;
  logic compare_pending;

  always @(posedge clk) begin
    if (idx_rd_ce) begin
      reads++;
    end
    if (capture) begin
      captures++;
    end
    if (compare) begin
      compares++;
    end
    if (rst_n && (capture !== read_pending || compare !== capture_pending)) begin
      strobe_errors++;
    end
    if (rst_n && !compare_pending && (log_mismatch !== 8'd0 || idx_mismatch !== 4'd0)) begin
      strobe_errors++;
    end
    read_pending    <= idx_rd_ce;
    capture_pending <= capture;
    compare_pending <= compare;
  end

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  int cycles;

  task automatic run_bist(input logic [11:0] expected_fail, input string name);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy && !done && bist_en, {name, ": busy after start"});
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles   = 3;
    reads    = 0;
    captures = 0;
    compares = 0;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(done && !busy && !bist_en, {name, ": done"});
    check(cycles >= 5120 && cycles < 5130, $sformatf("%s: %0d cycles", name, cycles));
    check(fail == expected_fail, $sformatf("%s: fail %h, expected %h", name, fail, expected_fail));
    check(reads == 2560 && captures == 2560 && compares == 2560,
          $sformatf("%s: %0d reads, %0d captures, %0d compares", name, reads, captures, compares));
    check(strobe_errors == 0, $sformatf("%s: %0d strobe errors", name, strobe_errors));
    check(pass == (expected_fail == 12'd0), {name, ": pass"});
    repeat (5) @(negedge clk);
    check(done && pass == (expected_fail == 12'd0), {name, ": result held"});
  endtask

  initial begin
    passed          = 0;
    failed          = 0;
    strobe_errors   = 0;
    rst_n           = 1'b0;
    start           = 1'b0;
    func_ce         = 1'b0;
    func_we         = 1'b0;
    func_addr       = '0;
    func_wdata      = '0;
    fault_log5_high = 1'b0;
    fault_log2_low  = 1'b0;
    fault_way2_low  = 1'b0;
    fault_way0_high = 1'b0;
    fault_way3_last = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !done && !pass && fail == 12'd0 && !bist_en, "idle after reset");

    run_bist(12'h000, "good macros");

    fault_log5_high = 1'b1;
    run_bist(12'h020, "log macro 5 stuck high");
    fault_log5_high = 1'b0;

    fault_way2_low = 1'b1;
    run_bist(12'h400, "index way 2 stuck low");
    fault_way2_low = 1'b0;

    fault_log2_low  = 1'b1;
    fault_way0_high = 1'b1;
    run_bist(12'h104, "log macro 2 and index way 0");
    fault_log2_low  = 1'b0;
    fault_way0_high = 1'b0;

    fault_way3_last = 1'b1;
    run_bist(12'h800, "index way 3 on the last read");
    fault_way3_last = 1'b0;

    run_bist(12'h000, "good macros again");

    // Functional ports once BIST has ended
    func_ce    = 1'b1;
    func_we    = 1'b1;
    func_addr  = 9'd123;
    func_wdata = 64'hDEAD_BEEF_0123_4567;
    @(negedge clk);
    func_addr  = 9'd124;
    func_wdata = 64'h0;
    @(negedge clk);
    func_we   = 1'b0;
    func_addr = 9'd123;
    @(negedge clk);
    func_ce = 1'b0;
    for (int macro = 0; macro < 8; macro++) begin
      check(log_rdata[64*macro +: 64] == 64'hDEAD_BEEF_0123_4567, "log functional read");
    end
    for (int way = 0; way < 4; way++) begin
      check(idx_rd_data[32*way +: 32] == (32'h0123_4567 ^ 32'(way)), "index functional read");
    end
    @(negedge clk);
    check(log_rdata[63:0] == 64'hDEAD_BEEF_0123_4567, "read data held");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_bist failed");
    end
    $finish;
  end

  // Limit in clk cycles, about twice the bench's own length (ends after 30794)
  unit_limit #(.BENCH("tb_bist"), .CYCLES(64000), .PERIOD_NS(8.0)) u_limit ();

endmodule
