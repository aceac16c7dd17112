// ----------------------------------------------------------------------
// scan_shift_tb.sv   Shift test through every scan chain
// ----------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 8;
  localparam int  PCLK_CHAIN   = 7;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  MAX_CYCLES   = 2 * MAX_LENGTH;
  localparam real SHIFT_PERIOD = 50.0;

  // ----------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  rlb dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .core_lead_valid     (1'b0),
    .core_lead_ready     (),
    .core_lead_addr      (32'd0),
    .core_lead_data      (64'd0),
    .core_lead_strb      (8'd0),
    .core_chk_valid      (1'b0),
    .core_chk_ready      (),
    .core_chk_addr       (32'd0),
    .core_chk_data       (64'd0),
    .core_chk_strb       (8'd0),
    .core_lkup_valid     (1'b0),
    .core_lkup_ready     (),
    .core_lkup_addr      (29'd0),
    .core_lkup_rsp_valid (),
    .core_lkup_rsp_data  (),
    .core_lkup_rsp_mask  (),
    .core_lkup_rsp_err   (),
    .core_cut            (),
    .core_commit         (),
    .core_rollback       (),
    .m_axi_awvalid       (),
    .m_axi_awready       (1'b0),
    .m_axi_awaddr        (),
    .m_axi_awlen         (),
    .m_axi_awsize        (),
    .m_axi_awburst       (),
    .m_axi_wvalid        (),
    .m_axi_wready        (1'b0),
    .m_axi_wdata         (),
    .m_axi_wstrb         (),
    .m_axi_wlast         (),
    .m_axi_bvalid        (1'b0),
    .m_axi_bready        (),
    .m_axi_bresp         (2'd0),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         ()
  );

  // ----------------------------------------------------------------------
  // Chain description
  // ----------------------------------------------------------------------
  int    length     [CHAINS];
  string clock_name [CHAINS];
  int    description_errors;

  task automatic read_chains(string path);
    int    file;
    string line;
    int    chain;
    int    position;
    string cell_name;
    string clock;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot open the chain description %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %s %s", chain, position, cell_name, clock) != 4) begin
        $display("FAIL unreadable line in the chain description: %s", line);
        description_errors++;
        continue;
      end
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $display("FAIL chain %0d position %0d out of order in the chain description", chain, position);
        description_errors++;
        continue;
      end
      if (length[chain] == 0)
        clock_name[chain] = clock;
      else if (clock != clock_name[chain]) begin
        $display("FAIL chain %0d mixes clocks %s and %s", chain, clock_name[chain], clock);
        description_errors++;
      end
      length[chain]++;
    end
    $fclose(file);

    for (int i = 0; i < CHAINS; i++) begin
      string expected = (i == PCLK_CHAIN) ? "pclk" : "clk";
      if (length[i] == 0 || length[i] > MAX_LENGTH) begin
        $display("FAIL chain %0d has %0d flops in the description", i, length[i]);
        description_errors++;
      end else if (clock_name[i] != expected) begin
        $display("FAIL chain %0d is on %s, expected %s", i, clock_name[i], expected);
        description_errors++;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // Both clocks run at the shift rate with the same edges; each chain is
  // on one clock only, so their phase does not matter.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------
  // Bit n of a chain enters on rising edge n and must reach scan_out
  // after edge n + length - 1, so it is seen there at the falling edge
  // that follows.
  bit sent           [CHAINS][MAX_CYCLES];
  int compared       [CHAINS];
  int mismatches     [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string chains_path;
    int    margin;
    int    seed;
    int    cycles;
    int    longest;
    int    failed_chains;
    bit    expected;

    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "FAIL no chain description given (+chains=FILE)");
    if (!$value$plusargs("margin=%d", margin))
      margin = 200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    read_chains(chains_path);
    if (description_errors != 0)
      $fatal(1, "FAIL the chain description has %0d errors", description_errors);

    longest = 0;
    foreach (length[i])
      if (length[i] > longest)
        longest = length[i];
    cycles = longest + margin;
    if (cycles > MAX_CYCLES)
      $fatal(1, "FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);

    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      for (int n = 0; n < cycles; n++)
        sent[i][n] = $urandom_range(1);
      first_mismatch[i] = -1;
    end

    // Shift mode from the first edge, resets held off
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = sent[i][0];

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i] - 1) begin
          expected = sent[i][n - length[i] + 1];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0)
              first_mismatch[i] = n;
          end
        end
        if (n + 1 < cycles)
          scan_in[i] = sent[i][n + 1];
      end
    end

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------
    $display("chain  clock  length  compared  mismatches  first at edge");
    failed_chains = 0;
    for (int i = 0; i < CHAINS; i++)
      $display("%5d  %5s  %6d  %8d  %10d  %13d", i, clock_name[i], length[i], compared[i], mismatches[i],
               first_mismatch[i]);
    for (int i = 0; i < CHAINS; i++)
      if (mismatches[i] != 0 || compared[i] <= margin) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, first at edge %0d", i, mismatches[i], compared[i],
                 first_mismatch[i]);
        failed_chains++;
      end
    $display("shift: %0d cycles of %.1f ns, seed %0d, margin %0d", cycles, SHIFT_PERIOD, seed, margin);

    if (failed_chains != 0) begin
      $display("FAIL scan shift: %0d of %0d chains wrong", failed_chains, CHAINS);
      $error("scan shift failed");
    end else
      $display("PASS scan shift: %0d chains, every bit out after exactly its chain length", CHAINS);
    $finish;
  end

endmodule
