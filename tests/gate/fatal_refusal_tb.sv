// ----------------------------------------------------------------------
// fatal_refusal_tb.sv   CTRL requests refused after a fatal stop
// ----------------------------------------------------------------------

package fatal_refusal_watch;
  timeunit 1ns;
  timeprecision 1ps;

  bit watching;
  int monitors;
  int bist_changes;
endpackage

// ----------------------------------------------------------------------
// Macro monitor
// ----------------------------------------------------------------------
// Bound into every macro, it counts changes of the BIST pins other than
// the BIST clock, which follows clk, while the bench watches.
module fatal_refusal_bist_monitor #(
  parameter int WIDTH = 1
) (
  input wire [WIDTH-1:0] pins
);

  timeunit 1ns;
  timeprecision 1ps;

  import fatal_refusal_watch::*;

  int changes;

  initial
    monitors++;

  always @(pins)
    if (watching) begin
      if (changes == 0)
        $display("FAIL BIST pins of %m changed to %h at %.1f ns", pins, $realtime);
      changes++;
      bist_changes++;
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist fatal_refusal_bist_monitor #(.WIDTH(141)) u_refusal_monitor (
  .pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist fatal_refusal_bist_monitor #(.WIDTH(154)) u_refusal_monitor (
  .pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
          B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM})
);

module fatal_refusal_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fatal_refusal_watch::*;

  localparam real         CLK_PERIOD      = 8.333;
  localparam real         PCLK_PERIOD     = 25.0;
  localparam int          MACROS          = 12;
  localparam int          INTERVAL_STORES = 16;
  localparam int          MAX_OUTSTANDING = 8;
  localparam int          SETTLE_CYCLES   = 100;
  localparam int          POLLS           = 8;
  localparam int          POLL_GAP        = 40;
  localparam int          STORE_LIMIT     = 2000;
  localparam int          DRAIN_LIMIT     = 2000;
  localparam int          RESPONSE_LIMIT  = 200;
  localparam int          FATAL_LIMIT     = 2000;
  localparam int          FLUSH_LIMIT     = 4000;
  localparam int          READY_LIMIT     = 4000;
  localparam int          POLL_LIMIT      = 4000;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_INTERVAL   = 12'h00C;
  localparam logic [11:0] ADDR_AXI_ERR    = 12'h034;
  localparam logic [11:0] ADDR_COMMITS    = 12'h03C;
  localparam int          READY           = 0;
  localparam int          FLUSH_BUSY      = 1;
  localparam int          BIST_BUSY       = 3;
  localparam logic [1:0]  OKAY            = 2'd0;
  localparam logic [1:0]  SLVERR          = 2'd2;
  localparam logic [31:0] STATUS_READY    = 32'h0000_0001;
  localparam logic [31:0] STATUS_FLUSHING = 32'h0000_0003;
  localparam logic [31:0] STATUS_STOPPED  = 32'h0000_0201;
  localparam logic [31:0] STORE_BASE      = 32'h8004_0000;

  // ----------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        core_lead_valid;
  logic [31:0] core_lead_addr;
  logic [63:0] core_lead_data;
  logic        core_chk_valid;
  logic [31:0] core_chk_addr;
  logic [63:0] core_chk_data;
  logic        m_axi_awready;
  logic        m_axi_wready;
  logic        m_axi_bvalid;
  logic [1:0]  m_axi_bresp;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         core_lead_ready;
  wire         core_chk_ready;
  wire         core_cut;
  wire         core_commit;
  wire         core_rollback;
  wire         m_axi_awvalid;
  wire  [31:0] m_axi_awaddr;
  wire  [7:0]  m_axi_awlen;
  wire  [2:0]  m_axi_awsize;
  wire  [1:0]  m_axi_awburst;
  wire         m_axi_wvalid;
  wire  [63:0] m_axi_wdata;
  wire  [7:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;

  rlb dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (),
    .core_lead_valid     (core_lead_valid),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (core_lead_addr),
    .core_lead_data      (core_lead_data),
    .core_lead_strb      (8'hFF),
    .core_chk_valid      (core_chk_valid),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (core_chk_addr),
    .core_chk_data       (core_chk_data),
    .core_chk_strb       (8'hFF),
    .core_lkup_valid     (1'b0),
    .core_lkup_ready     (),
    .core_lkup_addr      (29'd0),
    .core_lkup_rsp_valid (),
    .core_lkup_rsp_data  (),
    .core_lkup_rsp_mask  (),
    .core_lkup_rsp_err   (),
    .core_cut            (core_cut),
    .core_commit         (core_commit),
    .core_rollback       (core_rollback),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The clocks are asynchronous, so pclk starts offset from clk
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int clk_cycles;

  always @(posedge clk)
    clk_cycles++;

  int failures;

  // A time-out ends the run, since nothing after it can be trusted
  task automatic time_out(input string message);
    $display("FAIL %s", message);
    $fatal(1, "fatal refusal stopped by a time-out");
  endtask

  // ----------------------------------------------------------------------
  // Store program
  // ----------------------------------------------------------------------
  // Both cores send the same stores, so the signatures agree. Store n is
  // drained as write n - drain_base since the last rst_n.
  logic [31:0] program_addr [$];
  logic [63:0] program_data [$];
  int          drain_base;

  function automatic void add_store(int n);
    program_addr.push_back(STORE_BASE + 32'(8 * n));
    program_data.push_back({32'hC0DE_0000 + 32'(n), ~(32'h5A5A_0000 + 32'(n))});
  endfunction

  // Offers are made 1 ns after a rising edge of clk and ready is sampled
  // at the falling edge before the accepting edge.
  task automatic send_stores(input bit checker_port, input int first, input int count);
    logic ready;
    int   waits;

    for (int n = first; n < first + count; n++) begin
      @(posedge clk);
      #1;
      if (checker_port) begin
        core_chk_valid = 1'b1;
        core_chk_addr  = program_addr[n];
        core_chk_data  = program_data[n];
      end else begin
        core_lead_valid = 1'b1;
        core_lead_addr  = program_addr[n];
        core_lead_data  = program_data[n];
      end

      waits = 0;
      do begin
        @(negedge clk);
        ready = checker_port ? core_chk_ready : core_lead_ready;
        waits++;
      end while (ready !== 1'b1 && waits < STORE_LIMIT);
      if (ready !== 1'b1)
        time_out($sformatf("%s store %0d not accepted after %0d clk cycles",
                           checker_port ? "checker" : "lead", n, waits));
    end

    @(posedge clk);
    #1;
    if (checker_port)
      core_chk_valid = 1'b0;
    else
      core_lead_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Core outputs
  // ----------------------------------------------------------------------
  int lead_accepts;
  int chk_accepts;
  int cuts;
  int commits;
  int rollbacks;
  int lead_held;

  always @(negedge clk)
    if (rst_n === 1'b1) begin
      if (core_lead_valid === 1'b1 && core_lead_ready === 1'b1)
        lead_accepts++;
      if (core_chk_valid === 1'b1 && core_chk_ready === 1'b1)
        chk_accepts++;
      if (core_cut === 1'b1)
        cuts++;
      if (core_commit === 1'b1)
        commits++;
      if (core_rollback === 1'b1)
        rollbacks++;
      if (watching && core_lead_ready !== 1'b1)
        lead_held++;
    end

  // ----------------------------------------------------------------------
  // AXI fabric
  // ----------------------------------------------------------------------
  // Handshakes are counted at the falling edge before their rising edge.
  // Once an error response has been taken, a handshake past the count of
  // either channel at that edge is a new write.
  int aw_count;
  int w_count;
  int b_count;
  bit stopped;
  int stop_limit;
  int writes_after_stop;
  bit axi_unknown;

  always @(negedge clk)
    if (rst_n === 1'b1) begin
      if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_bready}) && !axi_unknown) begin
        $display("FAIL AXI control outputs awvalid %b wvalid %b bready %b at %.1f ns", m_axi_awvalid,
                 m_axi_wvalid, m_axi_bready, $realtime);
        axi_unknown = 1;
        failures++;
      end

      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        if (stopped && aw_count >= stop_limit) begin
          $display("FAIL AW to %h issued after the drain stopped, write %0d", m_axi_awaddr, aw_count);
          writes_after_stop++;
          failures++;
        end
        if (drain_base + aw_count >= program_addr.size()) begin
          $display("FAIL AW to %h with no store left to drain", m_axi_awaddr);
          failures++;
        end else if (m_axi_awaddr !== program_addr[drain_base + aw_count] || m_axi_awlen !== 8'd0
                     || m_axi_awsize !== 3'd3 || m_axi_awburst !== 2'd1) begin
          $display("FAIL AW %0d addr %h len %h size %h burst %h, expected addr %h len 0 size 3 burst 1",
                   aw_count, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                   program_addr[drain_base + aw_count]);
          failures++;
        end
        aw_count++;
      end

      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        if (stopped && w_count >= stop_limit) begin
          $display("FAIL W of %h issued after the drain stopped, write %0d", m_axi_wdata, w_count);
          writes_after_stop++;
          failures++;
        end
        if (drain_base + w_count >= program_data.size()) begin
          $display("FAIL W of %h with no store left to drain", m_axi_wdata);
          failures++;
        end else if (m_axi_wdata !== program_data[drain_base + w_count] || m_axi_wstrb !== 8'hFF
                     || m_axi_wlast !== 1'b1) begin
          $display("FAIL W %0d data %h strb %h last %b, expected data %h strb ff last 1", w_count, m_axi_wdata,
                   m_axi_wstrb, m_axi_wlast, program_data[drain_base + w_count]);
          failures++;
        end
        w_count++;
      end

      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
        b_count++;
        if (m_axi_bresp[1] && !stopped) begin
          stopped    = 1;
          stop_limit = aw_count > w_count ? aw_count : w_count;
        end
      end
    end

  task automatic respond(input logic [1:0] response);
    int waits;

    @(posedge clk);
    #1;
    m_axi_bvalid = 1'b1;
    m_axi_bresp  = response;

    waits = 0;
    do begin
      @(negedge clk);
      waits++;
    end while (m_axi_bready !== 1'b1 && waits < RESPONSE_LIMIT);
    if (m_axi_bready !== 1'b1)
      time_out($sformatf("m_axi_bready %b for %0d clk cycles with a response waiting", m_axi_bready, waits));

    @(posedge clk);
    #1;
    m_axi_bvalid = 1'b0;
    m_axi_bresp  = OKAY;
  endtask

  task automatic wait_writes(input int count, input int limit);
    int waited;

    waited = 0;
    while ((aw_count < count || w_count < count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (aw_count < count || w_count < count)
      time_out($sformatf("%0d AW and %0d W of %0d writes after %0d clk cycles", aw_count, w_count, count,
                         limit));
  endtask

  // ----------------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------------
  // Signals change 1 ns after a rising edge of pclk and pready is sampled
  // at the falling edge before, which avoids races with the netlist's
  // zero-delay flops.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0) begin
        $display("FAIL apb_pready is %b in an access to %h at %.1f ns", apb_pready, addr, $realtime);
        failures++;
      end
      waits++;
      if (waits > POLL_LIMIT)
        time_out($sformatf("APB access to %h not ready after %0d pclk cycles", addr, waits));
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("FAIL apb_pslverr is %b in an access to %h", apb_pslverr, addr);
      failures++;
    end

    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    transfer(1'b1, addr, wdata, rdata);
  endtask

  task automatic expect_register(input string name, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;

    apb_read(addr, value);
    if (value !== expected) begin
      $display("FAIL %s reads %h, not %h", name, value, expected);
      failures++;
    end
  endtask

  task automatic wait_ready(output logic [31:0] status);
    int start;

    start = clk_cycles;
    do
      apb_read(ADDR_STATUS, status);
    while (status[READY] !== 1'b1 && clk_cycles - start < READY_LIMIT);
    if (status[READY] !== 1'b1)
      time_out($sformatf("STATUS.READY not set %0d clk cycles after rst_n, STATUS %h", READY_LIMIT, status));
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    logic [31:0] id;
    logic [31:0] expected_id;
    logic [31:0] status;
    logic [31:0] prior;
    int          start;
    int          outstanding;
    int          busy_polls;
    int          changed;

    failures        = 0;
    core_lead_valid = 1'b0;
    core_lead_addr  = '0;
    core_lead_data  = '0;
    core_chk_valid  = 1'b0;
    core_chk_addr   = '0;
    core_chk_data   = '0;
    m_axi_awready   = 1'b1;
    m_axi_wready    = 1'b1;
    m_axi_bvalid    = 1'b0;
    m_axi_bresp     = OKAY;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;

    // Reset from X, clocks running
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (24) @(posedge clk);
    #2;
    rst_n = 1'b1;
    #7;
    presetn = 1'b1;

    // ID as the specification gives it
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("FAIL no +id= value to check ID against");
      failures++;
    end
    apb_read(ADDR_ID, id);
    $display("ID %h", id);
    if (id !== expected_id) begin
      $display("FAIL ID reads %h, not %h", id, expected_id);
      failures++;
    end

    wait_ready(status);
    if (status !== STATUS_READY) begin
      $display("FAIL STATUS %h after the index clear, expected %h", status, STATUS_READY);
      failures++;
    end
    $display("index clear done by clk cycle %0d, STATUS %h", clk_cycles, status);

    // ----------------------------------------------------------------------
    // One matched interval
    // ----------------------------------------------------------------------
    apb_write(ADDR_INTERVAL, INTERVAL_STORES);
    expect_register("INTERVAL", ADDR_INTERVAL, INTERVAL_STORES);
    for (int n = 0; n < INTERVAL_STORES; n++)
      add_store(n);
    drain_base = 0;

    start = clk_cycles;
    fork
      send_stores(1'b0, 0, INTERVAL_STORES);
      send_stores(1'b1, 0, INTERVAL_STORES);
    join
    $display("%0d stores on each port in %0d clk cycles", INTERVAL_STORES, clk_cycles - start);
    if (lead_accepts != INTERVAL_STORES || chk_accepts != INTERVAL_STORES) begin
      $display("FAIL %0d lead and %0d checker stores accepted, expected %0d each", lead_accepts, chk_accepts,
               INTERVAL_STORES);
      failures++;
    end

    // The fabric takes every write at once and holds the responses, so the
    // drain fills its outstanding writes and then waits.
    wait_writes(1, DRAIN_LIMIT);
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("drain: %0d AW and %0d W issued with no response, cut %0d, commit %0d, rollback %0d", aw_count,
             w_count, cuts, commits, rollbacks);
    if (cuts != 1 || commits != 1 || rollbacks != 0) begin
      $display("FAIL core_cut %0d, core_commit %0d, core_rollback %0d pulses, expected 1, 1 and 0", cuts,
               commits, rollbacks);
      failures++;
    end
    if (aw_count > MAX_OUTSTANDING || w_count > MAX_OUTSTANDING) begin
      $display("FAIL %0d AW and %0d W outstanding, at most %0d allowed", aw_count, w_count, MAX_OUTSTANDING);
      failures++;
    end
    outstanding = aw_count < w_count ? aw_count : w_count;

    // ----------------------------------------------------------------------
    // Fatal stop
    // ----------------------------------------------------------------------
    // The first write gets SLVERR and the rest OKAY, so the drain has no
    // write outstanding and would go on if it had not stopped.
    respond(SLVERR);
    for (int n = 1; n < outstanding; n++)
      respond(OKAY);
    $display("responses: SLVERR to write 0, OKAY to %0d more, stop at write %0d", outstanding - 1, stop_limit);

    start = clk_cycles;
    do begin
      repeat (20) @(posedge clk);
      apb_read(ADDR_STATUS, status);
    end while (status[9:8] === 2'd0 && clk_cycles - start < FATAL_LIMIT);
    if (status[9:8] !== 2'd2) begin
      $display("FAIL FATAL is %0d after an SLVERR response, not 2", status[9:8]);
      failures++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    apb_read(ADDR_STATUS, status);
    if (status !== STATUS_STOPPED) begin
      $display("FAIL STATUS %h after the stop, expected %h", status, STATUS_STOPPED);
      failures++;
    end
    expect_register("AXI_ERR", ADDR_AXI_ERR, 32'd1);
    expect_register("COMMITS", ADDR_COMMITS, 32'd1);
    $display("stopped: STATUS %h, %0d AW, %0d W, %0d B by clk cycle %0d", status, aw_count, w_count, b_count,
             clk_cycles);

    // ----------------------------------------------------------------------
    // Refused requests
    // ----------------------------------------------------------------------
    // The lead port stays open, since the second half is free, and no
    // BIST pin moves.
    bist_changes = 0;
    lead_held    = 0;
    for (int request = 1; request <= 3; request++) begin
      apb_read(ADDR_STATUS, prior);
      if (prior !== STATUS_STOPPED) begin
        $display("FAIL STATUS %h before CTRL %0d, expected %h", prior, request, STATUS_STOPPED);
        failures++;
      end

      watching = 1;
      apb_write(ADDR_CTRL, 32'(request));

      // The first poll that differs names the fields, the others are counted
      changed = 0;
      for (int poll = 1; poll <= POLLS; poll++) begin
        repeat (POLL_GAP) @(posedge clk);
        apb_read(ADDR_STATUS, status);
        if (status !== prior) begin
          if (changed == 0) begin
            if (status[FLUSH_BUSY] !== prior[FLUSH_BUSY])
              $display("FAIL FLUSH_BUSY is %b after CTRL %0d with FATAL 2, poll %0d", status[FLUSH_BUSY],
                       request, poll);
            if (status[BIST_BUSY] !== prior[BIST_BUSY])
              $display("FAIL BIST_BUSY is %b after CTRL %0d with FATAL 2, poll %0d", status[BIST_BUSY],
                       request, poll);
            $display("FAIL STATUS %h after CTRL %0d with FATAL 2, %h before the write, poll %0d", status,
                     request, prior, poll);
          end
          changed++;
          failures++;
        end
      end
      watching = 0;
      if (changed > 1)
        $display("FAIL STATUS differed from %h in %0d of %0d polls after CTRL %0d", prior, changed, POLLS,
                 request);
      $display("CTRL %0d: STATUS %h through %0d polls to clk cycle %0d", request, status, POLLS, clk_cycles);
    end

    if (lead_held != 0) begin
      $display("FAIL core_lead_ready low in %0d clk cycles after the refused CTRL writes", lead_held);
      failures++;
    end
    if (monitors != MACROS) begin
      $display("FAIL %0d BIST monitors bound, expected %0d", monitors, MACROS);
      failures++;
    end
    if (bist_changes != 0) begin
      $display("FAIL BIST pins changed %0d times after the refused CTRL writes", bist_changes);
      failures++;
    end

    apb_read(ADDR_ID, id);
    if (id !== expected_id) begin
      $display("FAIL ID reads %h after the refused writes, not %h", id, expected_id);
      failures++;
    end
    $display("no write since the stop: %0d AW, %0d W, %0d B by clk cycle %0d", aw_count, w_count, b_count,
             clk_cycles);
    if (writes_after_stop != 0 || !stopped) begin
      $display("FAIL %0d writes after the stop, stop seen %b", writes_after_stop, stopped);
      failures++;
    end

    // ----------------------------------------------------------------------
    // Flush after rst_n
    // ----------------------------------------------------------------------
    // The fabric holds its ready low, so the flush stays busy on its one
    // write until the response comes.
    @(posedge clk);
    #1.1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1.3;
    rst_n         = 1'b1;
    aw_count      = 0;
    w_count       = 0;
    b_count       = 0;
    stopped       = 0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;

    wait_ready(status);
    if (status !== STATUS_READY) begin
      $display("FAIL STATUS %h after rst_n following the stop, expected %h", status, STATUS_READY);
      failures++;
    end

    drain_base = program_addr.size();
    add_store(INTERVAL_STORES);
    fork
      send_stores(1'b0, drain_base, 1);
      send_stores(1'b1, drain_base, 1);
    join

    apb_write(ADDR_CTRL, 32'd1);
    busy_polls = 0;
    for (int poll = 1; poll <= 4; poll++) begin
      repeat (POLL_GAP) @(posedge clk);
      apb_read(ADDR_STATUS, status);
      if (status === STATUS_FLUSHING)
        busy_polls++;
    end
    if (busy_polls != 4) begin
      $display("FAIL flush after rst_n not taken: STATUS %h, %0d of 4 polls read %h", status, busy_polls,
               STATUS_FLUSHING);
      failures++;
    end

    @(posedge clk);
    #1;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    wait_writes(1, DRAIN_LIMIT);
    respond(OKAY);

    start = clk_cycles;
    do begin
      repeat (20) @(posedge clk);
      apb_read(ADDR_STATUS, status);
    end while (status[FLUSH_BUSY] !== 1'b0 && clk_cycles - start < FLUSH_LIMIT);
    if (status !== STATUS_READY) begin
      $display("FAIL STATUS %h after the flush, expected %h", status, STATUS_READY);
      failures++;
    end
    expect_register("COMMITS", ADDR_COMMITS, 32'd1);
    if (aw_count != 1 || w_count != 1 || b_count != 1 || cuts != 2 || commits != 2 || rollbacks != 0) begin
      $display("FAIL flush after rst_n: %0d AW, %0d W, %0d B, %0d cuts, %0d commits, %0d rollbacks", aw_count,
               w_count, b_count, cuts, commits, rollbacks);
      failures++;
    end
    $display("flush after rst_n done %0d clk cycles after the response, STATUS %h", clk_cycles - start, status);

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------
    if (failures != 0) begin
      $display("FAIL fatal refusal: %0d faults", failures);
      $error("fatal refusal failed");
    end else
      $display("PASS fatal refusal: CTRL 1, 2 and 3 refused with FATAL 2, flush taken after rst_n");
    $finish;
  end

endmodule
