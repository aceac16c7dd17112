// ----------------------------------------------------------------------
// tb_store_port.sv   Unit bench of the store port and signature
// ----------------------------------------------------------------------

module tb_store_port;

  logic        clk;
  logic        rst_n;
  logic        core_valid;
  logic        core_ready;
  logic [31:0] core_addr;
  logic [63:0] core_data;
  logic [7:0]  core_strb;
  logic        accept_enable;
  logic        out_valid;
  logic [31:0] out_addr;
  logic [63:0] out_data;
  logic [7:0]  out_strb;
  logic        flush_pipe;
  logic        fold_valid;
  logic [31:0] fold_addr;
  logic [63:0] fold_data;
  logic [7:0]  fold_strb;
  logic        sig_restart;
  logic [31:0] signature;

  int passed;
  int failed;

  rlb_store_port dut (.*);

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
  // Bit-serial reference
  // ----------------------------------------------------------------------

  function automatic logic [31:0] serial_fold(logic [31:0] state, logic [31:0] addr,
                                               logic [63:0] data, logic [7:0] strb);
    logic [103:0] stream;
    logic         feedback;
    for (int lane = 0; lane < 8; lane++) begin
      if (!strb[lane]) begin
        data[8*lane +: 8] = 8'h00;
      end
    end
    stream = {strb, data, addr[31:3], 3'b000};
    for (int step = 0; step < 104; step++) begin
      feedback = state[0] ^ stream[step];
      state    = state >> 1;
      if (feedback) begin
        state = state ^ 32'hEDB88320;
      end
    end
    return state;
  endfunction

  task automatic fold(input bit restart, input logic [31:0] addr, input logic [63:0] data,
                      input logic [7:0] strb);
    sig_restart = restart;
    fold_valid  = 1'b1;
    fold_addr   = addr;
    fold_data   = data;
    fold_strb   = strb;
    @(negedge clk);
    sig_restart = 1'b0;
    fold_valid  = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Stream scoreboard
  // ----------------------------------------------------------------------
  // A store taken on an edge leaves on the stream in the next cycle,
  // unless flush_pipe was high on that edge.

  logic [103:0] expected;
  logic         expected_valid;
  logic         enable_seen;
  int           accepted;
  int           delivered;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        check(expected_valid && expected == {out_strb, out_data, out_addr}, "stream order and data");
        delivered++;
      end else begin
        check(!expected_valid, "accepted store reaches the stream");
      end
      expected_valid <= core_valid && core_ready && !flush_pipe;
      expected       <= {core_strb, core_data, core_addr[31:3], 3'b000};
      if (core_valid && core_ready) begin
        accepted++;
      end
      check(core_ready == enable_seen, "ready follows accept_enable one edge later");
      enable_seen <= accept_enable;
    end else begin
      expected_valid <= 1'b0;
      enable_seen    <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int          streak;
  logic [31:0] reference;

  initial begin
    passed        = 0;
    failed        = 0;
    rst_n         = 1'b0;
    core_valid    = 1'b0;
    core_addr     = '0;
    core_data     = '0;
    core_strb     = '0;
    accept_enable = 1'b1;
    flush_pipe    = 1'b0;
    fold_valid    = 1'b0;
    fold_addr     = '0;
    fold_data     = '0;
    fold_strb     = '0;
    sig_restart   = 1'b0;
    enable_seen   = 1'b1;
    expected_valid = 1'b0;
    accepted      = 0;
    delivered     = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(signature == 32'hFFFFFFFF, "signature preset after reset");

    // Known values, from Python's zlib.crc32 over the 13 bytes of each fold
    // (address, masked data and strobe, little-endian), with the final
    // inversion taken back: crc32(b1) ^ 0xFFFFFFFF and crc32(b1 + b2) ^ 0xFFFFFFFF.
    fold(1'b1, 32'h8000_1235, 64'h0123_4567_89AB_CDEF, 8'hA5);
    check(signature == 32'h429A29B7, "known value after one fold");
    fold(1'b0, 32'h0000_FFF8, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF);
    check(signature == 32'h85A2A6E1, "known value after two folds");

    // Restart without a fold
    sig_restart = 1'b1;
    @(negedge clk);
    sig_restart = 1'b0;
    check(signature == 32'hFFFFFFFF, "restart alone presets");

    // Random folds against the reference
    reference = 32'hFFFFFFFF;
    for (int trial = 0; trial < 400; trial++) begin
      sig_restart = ($urandom_range(0, 15) == 0);
      fold_valid  = ($urandom_range(0, 3) != 0);
      fold_addr   = $urandom;
      fold_data   = {$urandom, $urandom};
      fold_strb   = 8'($urandom);
      if (sig_restart) begin
        reference = 32'hFFFFFFFF;
      end
      if (fold_valid) begin
        reference = serial_fold(reference, fold_addr, fold_data, fold_strb);
      end
      @(negedge clk);
      check(signature == reference, "signature against the serial reference");
    end
    sig_restart = 1'b0;
    fold_valid  = 1'b0;

    // Full rate
    streak    = 0;
    for (int cycle = 0; cycle < 50; cycle++) begin
      core_valid = 1'b1;
      core_addr  = $urandom;
      core_data  = {$urandom, $urandom};
      core_strb  = 8'($urandom);
      @(posedge clk);
      if (core_ready) begin
        streak++;
      end
      @(negedge clk);
    end
    check(streak >= 49, "one store a cycle at full rate");
    core_valid = 1'b0;
    repeat (3) @(negedge clk);

    // Random valid, accept enable and flush
    for (int cycle = 0; cycle < 3000; cycle++) begin
      core_valid    = 1'($urandom_range(0, 1));
      core_addr     = $urandom;
      core_data     = {$urandom, $urandom};
      core_strb     = 8'($urandom);
      accept_enable = ($urandom_range(0, 7) != 0);
      flush_pipe    = ($urandom_range(0, 99) == 0);
      @(negedge clk);
    end
    core_valid    = 1'b0;
    flush_pipe    = 1'b0;
    accept_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(!out_valid && core_ready, "stream empties and ready returns");

    // Flush drops the store taken on its edge
    core_valid = 1'b1;
    flush_pipe = 1'b1;
    @(negedge clk);
    core_valid = 1'b0;
    flush_pipe = 1'b0;
    check(!out_valid, "flush drops the store taken with it");
    core_valid = 1'b1;
    @(negedge clk);
    core_valid = 1'b0;
    check(out_valid, "store without flush leaves on the stream");

    check(accepted > 1000 && delivered > 1000, "enough traffic");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_store_port failed");
    end
    $finish;
  end

  // Limit in clk cycles, about twice the bench's own length (ends after 3466)
  unit_limit #(.BENCH("tb_store_port"), .CYCLES(8000), .PERIOD_NS(8.0)) u_limit ();

endmodule
