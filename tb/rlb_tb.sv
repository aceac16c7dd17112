// ----------------------------------------------------------------------
// rlb_tb.sv   Top-level self-checking testbench
// ----------------------------------------------------------------------

module rlb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_INTERVAL   = 12'h00C;
  localparam logic [11:0] ADDR_WATCHDOG   = 12'h010;
  localparam logic [11:0] ADDR_INJECT     = 12'h014;
  localparam logic [11:0] ADDR_CORRECTED  = 12'h020;
  localparam logic [11:0] ADDR_UNCORRECT  = 12'h024;
  localparam logic [11:0] ADDR_INDEX_ERR  = 12'h028;
  localparam logic [11:0] ADDR_ROLLBACKS  = 12'h02C;
  localparam logic [11:0] ADDR_EARLY_ENDS = 12'h030;
  localparam logic [11:0] ADDR_AXI_ERR    = 12'h034;
  localparam logic [11:0] ADDR_TIMEOUTS   = 12'h038;
  localparam logic [11:0] ADDR_COMMITS    = 12'h03C;

  localparam int STATUS_READY       = 0;
  localparam int STATUS_FLUSH_BUSY  = 1;
  localparam int STATUS_ROLLED_BACK = 2;
  localparam int STATUS_BIST_BUSY   = 3;
  localparam int STATUS_BIST_DONE   = 4;
  localparam int STATUS_BIST_PASS   = 5;

  localparam logic [31:0] ID_VALUE = 32'h524C_4210;

  localparam real PCLK_PERIOD_NS = 25.0;

  localparam int BIST_CYCLES  = 5120;
  localparam int CLEAR_CYCLES = 512;
  localparam int BIST_SLACK   = 64;
  localparam int HALF_ENTRIES = 1024;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off phase, it is asynchronous to clk
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ----------------------------------------------------------------------
  // Block ports
  // ----------------------------------------------------------------------

  logic [7:0]  scan_out;

  logic        core_lead_valid;
  logic        core_lead_ready;
  logic [31:0] core_lead_addr;
  logic [63:0] core_lead_data;
  logic [7:0]  core_lead_strb;
  logic        core_chk_valid;
  logic        core_chk_ready;
  logic [31:0] core_chk_addr;
  logic [63:0] core_chk_data;
  logic [7:0]  core_chk_strb;
  logic        core_lkup_valid;
  logic        core_lkup_ready;
  logic [28:0] core_lkup_addr;
  logic        core_lkup_rsp_valid;
  logic [63:0] core_lkup_rsp_data;
  logic [7:0]  core_lkup_rsp_mask;
  logic        core_lkup_rsp_err;
  logic        core_cut;
  logic        core_commit;
  logic        core_rollback;

  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [1:0]  m_axi_bresp;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  rlb dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .core_lead_valid     (core_lead_valid),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (core_lead_addr),
    .core_lead_data      (core_lead_data),
    .core_lead_strb      (core_lead_strb),
    .core_chk_valid      (core_chk_valid),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (core_chk_addr),
    .core_chk_data       (core_chk_data),
    .core_chk_strb       (core_chk_strb),
    .core_lkup_valid     (core_lkup_valid),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_addr      (core_lkup_addr),
    .core_lkup_rsp_valid (core_lkup_rsp_valid),
    .core_lkup_rsp_data  (core_lkup_rsp_data),
    .core_lkup_rsp_mask  (core_lkup_rsp_mask),
    .core_lkup_rsp_err   (core_lkup_rsp_err),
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
  // Bench models
  // ----------------------------------------------------------------------

  rlb_cores u_cores (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_lead_valid (core_lead_valid),
    .core_lead_ready (core_lead_ready),
    .core_lead_addr  (core_lead_addr),
    .core_lead_data  (core_lead_data),
    .core_lead_strb  (core_lead_strb),
    .core_chk_valid  (core_chk_valid),
    .core_chk_ready  (core_chk_ready),
    .core_chk_addr   (core_chk_addr),
    .core_chk_data   (core_chk_data),
    .core_chk_strb   (core_chk_strb),
    .core_lkup_valid (core_lkup_valid),
    .core_lkup_ready (core_lkup_ready),
    .core_lkup_addr  (core_lkup_addr),
    .core_cut        (core_cut),
    .core_commit     (core_commit),
    .core_rollback   (core_rollback)
  );

  rlb_axi_mem u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp)
  );

  rlb_apb_driver u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rlb_ref u_ref (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .core_lead_valid     (core_lead_valid),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (core_lead_addr),
    .core_lead_data      (core_lead_data),
    .core_lead_strb      (core_lead_strb),
    .core_chk_valid      (core_chk_valid),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (core_chk_addr),
    .core_chk_data       (core_chk_data),
    .core_chk_strb       (core_chk_strb),
    .core_lkup_valid     (core_lkup_valid),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_addr      (core_lkup_addr),
    .core_lkup_rsp_valid (core_lkup_rsp_valid),
    .core_lkup_rsp_data  (core_lkup_rsp_data),
    .core_lkup_rsp_mask  (core_lkup_rsp_mask),
    .core_lkup_rsp_err   (core_lkup_rsp_err),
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
  // Run state
  // ----------------------------------------------------------------------

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint cycle_limit;
  string  case_name;
  int     case_errors;
  int     cases_run;
  int     cases_failed;

  function automatic int total_errors();
    return errors + u_ref.errors + u_apb.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("CHECK FAIL  cycle %0d  %s", cycle, text);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("CHECK FAIL  run watchdog: %0d clk cycles without finishing (case %s)", cycle_limit, case_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Outputs that steer the cores and the fabric must be known once reset has acted.
  always @(posedge clk)
    if (rst_n && cycle > 4
        && $isunknown({core_lead_ready, core_chk_ready, core_lkup_ready, core_lkup_rsp_valid, core_cut,
                       core_commit, core_rollback, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
      fail("a control output of the block is unknown");

  // ----------------------------------------------------------------------
  // Port observations for directed checks
  // ----------------------------------------------------------------------

  // Lookup responses paired with their addresses, in lookup order
  logic [28:0] lookup_sent[$];
  logic [28:0] response_addr[$];
  logic        response_err[$];

  always @(posedge clk)
    if (!rst_n) begin
      lookup_sent.delete();
    end else begin
      if (core_lkup_rsp_valid && lookup_sent.size() != 0) begin
        response_addr.push_back(lookup_sent.pop_front());
        response_err.push_back(core_lkup_rsp_err);
      end
      if (core_lkup_valid && core_lkup_ready)
        lookup_sent.push_back(core_lkup_addr);
    end

  function automatic void responses_clear();
    response_addr.delete();
    response_err.delete();
  endfunction

  function automatic int responses_for(logic [28:0] dword, bit err);
    int found;
    found = 0;
    foreach (response_addr[i])
      if (response_addr[i] == dword && response_err[i] == err)
        found++;
    return found;
  endfunction

  // Longest run of cycles in which every core port is held not ready
  longint ports_held_run;
  longint ports_held_max;

  always @(posedge clk)
    if (!rst_n || core_lead_ready || core_chk_ready || core_lkup_ready) begin
      ports_held_run = 0;
    end else begin
      ports_held_run++;
      if (ports_held_run > ports_held_max)
        ports_held_max = ports_held_run;
    end

  // Lead stores accepted shortly before each rollback pulse
  longint last_lead_accept;
  int     rollbacks_after_store;

  always @(posedge clk)
    if (rst_n) begin
      if (core_rollback && cycle - last_lead_accept <= 8)
        rollbacks_after_store++;
      if (core_lead_valid && core_lead_ready)
        last_lead_accept = cycle;
    end

  // Port log for the protocol cases, on its own edge count
  longint      port_edge;
  longint      lead_edges[$];
  longint      lkup_edge_q[$];
  logic [28:0] lkup_addr_q[$];
  longint      rsp_edge[$];
  logic [28:0] rsp_addr[$];
  logic [63:0] rsp_data[$];
  logic [7:0]  rsp_mask[$];
  logic        rsp_err[$];
  bit          after_rollback;
  bit          lead_replayed;
  bit          chk_replayed;
  logic [31:0] lead_replay_addr;
  logic [63:0] lead_replay_data;
  logic [31:0] chk_replay_addr;
  logic [63:0] chk_replay_data;
  longint      refused_run;
  longint      refused_open_max;
  longint      refused_held;
  longint      rollback_cycle;
  bit          lookup_ready_before;

  // A refused checker offer whose lead store has not been accepted yet,
  // split by whether the lookup port is open (flush part) or held (BIST,
  // sweep, clear). The open port may drop ready on alternate cycles.
  always @(posedge clk)
    if (rst_n) begin
      port_edge++;
      if (core_lead_valid && core_lead_ready)
        lead_edges.push_back(port_edge);
      if (core_lkup_rsp_valid && lkup_edge_q.size() != 0) begin
        rsp_edge.push_back(lkup_edge_q.pop_front());
        rsp_addr.push_back(lkup_addr_q.pop_front());
        rsp_data.push_back(core_lkup_rsp_data);
        rsp_mask.push_back(core_lkup_rsp_mask);
        rsp_err.push_back(core_lkup_rsp_err);
      end
      if (core_lkup_valid && core_lkup_ready) begin
        lkup_edge_q.push_back(port_edge);
        lkup_addr_q.push_back(core_lkup_addr);
      end
      if (after_rollback && !core_rollback) begin
        if (!lead_replayed && core_lead_valid && core_lead_ready) begin
          lead_replayed    = 1;
          lead_replay_addr = core_lead_addr;
          lead_replay_data = core_lead_data;
        end
        if (!chk_replayed && core_chk_valid && core_chk_ready) begin
          chk_replayed    = 1;
          chk_replay_addr = core_chk_addr;
          chk_replay_data = core_chk_data;
        end
      end
      if (core_rollback) begin
        rollback_cycle = cycle;
        after_rollback = 1;
        lead_replayed  = 0;
        chk_replayed   = 0;
      end
      if (core_chk_valid && !core_chk_ready && u_cores.chk_pos >= u_cores.lead_pos) begin
        if (core_lkup_ready || lookup_ready_before) begin
          refused_run++;
          if (refused_run > refused_open_max)
            refused_open_max = refused_run;
        end else
          refused_held++;
      end else
        refused_run = 0;
      lookup_ready_before = core_lkup_ready;
    end else begin
      lkup_edge_q.delete();
      lkup_addr_q.delete();
    end

  function automatic void port_log_clear();
    lead_edges.delete();
    rsp_edge.delete();
    rsp_addr.delete();
    rsp_data.delete();
    rsp_mask.delete();
    rsp_err.delete();
    after_rollback   = 0;
    lead_replayed    = 0;
    chk_replayed     = 0;
    refused_run      = 0;
    refused_open_max = 0;
    refused_held     = 0;
    rollback_cycle   = -1;
  endfunction

  task automatic case_begin(string name);
    case_name   = name;
    case_errors = total_errors();
    $display("CASE %s  start at cycle %0d", name, cycle);
  endtask

  task automatic case_end(bit reached);
    if (!reached)
      fail($sformatf("case %s did not reach the condition it exists for", case_name));
    cases_run++;
    if (total_errors() != case_errors)
      cases_failed++;
    $display("CASE %s  %s", case_name, total_errors() == case_errors ? "PASS" : "FAIL");
  endtask

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    u_apb.write(addr, data);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    u_apb.read(addr, data);
  endtask

  task automatic configure(int interval, int watchdog);
    apb_write(ADDR_INTERVAL, interval);
    apb_write(ADDR_WATCHDOG, watchdog);
  endtask

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic void store(logic [28:0] dword, logic [63:0] data, logic [7:0] strb);
    u_cores.push({dword, 3'b000}, data, strb);
  endfunction

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (!u_cores.all_sent() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_cores.all_sent())
      fail($sformatf("stores not all sent after %0d cycles (lead %0d of %0d, checker %0d)", limit,
                     u_cores.lead_index(), u_cores.program_size(), u_cores.chk_index()));
  endtask

  task automatic wait_lookups(int limit);
    int waited;
    waited = 0;
    while (u_cores.lookups_waiting() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles(10);
  endtask

  // Flush and wait for FLUSH_BUSY to fall. Returns the STATUS word.
  task automatic flush(int limit, output logic [31:0] status);
    int waited;
    int position;
    longint start;

    start = cycle;
    apb_write(ADDR_CTRL, 32'h1);
    position = u_ref.flush_position;
    do begin
      cycles(20);
      apb_read(ADDR_STATUS, status);
    end while (status[STATUS_FLUSH_BUSY] && cycle - start < limit);
    if (status[STATUS_FLUSH_BUSY])
      fail($sformatf("flush still busy after %0d cycles", limit));
    if (status[STATUS_ROLLED_BACK] != u_ref.flush_rolled_back && !u_ref.flush_rb_maybe)
      fail($sformatf("STATUS.FLUSH_ROLLED_BACK is %0b, expected %0b", status[STATUS_ROLLED_BACK],
                     u_ref.flush_rolled_back));
    if (!status[STATUS_ROLLED_BACK] && u_ref.undrained_below(position) != 0)
      fail($sformatf("flush complete with %0d accepted stores not in memory", u_ref.undrained_below(position)));
  endtask

  // Flush until a request completes without a rollback.
  task automatic flush_clean(int limit);
    logic [31:0] status;
    int attempts;
    attempts = 0;
    do begin
      wait_sent(limit);
      flush(limit, status);
      attempts++;
    end while (status[STATUS_ROLLED_BACK] && attempts < 4);
    wait_sent(limit);
    if (!u_cores.all_sent() || u_ref.unresolved() != 0 || u_ref.drain_left() != 0) begin
      flush(limit, status);
      if (status[STATUS_ROLLED_BACK])
        fail("flush rolled back with no corrupted store left");
    end
  endtask

  // Memory against the reference image, both ways.
  task automatic check_memory();
    int          mismatches;
    logic [31:0] addr;
    logic [7:0]  want;
    logic [7:0]  got;
    bit          present_ref;
    bit          present_mem;

    mismatches = 0;
    foreach (u_ref.image[a]) begin
      want = u_ref.image_byte(a, present_ref);
      got  = u_axi.peek(a, present_mem);
      if (!present_mem || got != want) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory byte %h is %h (written %0b), expected %h", a, got, present_mem, want));
      end
    end
    foreach (u_axi.memory[a]) begin
      addr = a;
      if (!u_ref.image.exists(addr)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory byte %h written, no committed store holds it", addr));
      end
    end
    $display("INFO  memory image %0d bytes, %0d mismatches", u_ref.image.size(), mismatches);
  endtask

  task automatic read_counts();
    logic [31:0] value;
    apb_read(ADDR_CORRECTED, value);
    apb_read(ADDR_UNCORRECT, value);
    apb_read(ADDR_INDEX_ERR, value);
    apb_read(ADDR_ROLLBACKS, value);
    apb_read(ADDR_EARLY_ENDS, value);
    apb_read(ADDR_AXI_ERR, value);
    apb_read(ADDR_TIMEOUTS, value);
    apb_read(ADDR_COMMITS, value);
    apb_read(ADDR_STATUS, value);
  endtask

  task automatic read_count(logic [11:0] addr, output logic [31:0] value);
    apb_read(addr, value);
  endtask

  task automatic quiet_axi();
    u_axi.aw_stall_pct = 0;
    u_axi.w_stall_pct  = 0;
    u_axi.b_delay_max  = 0;
    u_axi.b_delay_fixed = 0;
    u_axi.hold_off     = 0;
  endtask

  task automatic quiet_cores();
    u_cores.slip         = 4;
    u_cores.lead_gap_pct = 0;
    u_cores.chk_gap_pct  = 0;
    u_cores.lookup_mode  = 0;
    u_cores.lookup_pct   = 0;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!core_lead_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!core_lead_ready)
      fail($sformatf("lead port not ready %0d cycles after reset", limit));
  endtask

  // Both resets from time zero, released on their own clocks.
  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    cycles(20);
    #1.3 rst_n = 1'b1;
    @(posedge pclk);
    #2.1 presetn = 1'b1;
    wait_ready(2000);
  endtask

  // ----------------------------------------------------------------------
  // Directed cases
  // ----------------------------------------------------------------------

  task automatic case_registers();
    logic [31:0] value;
    case_begin("registers after reset");
    apb_read(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    apb_read(ADDR_INTERVAL, value);
    if (value != 256)
      fail($sformatf("INTERVAL resets to %0d", value));
    apb_read(ADDR_WATCHDOG, value);
    if (value != 4096)
      fail($sformatf("WATCHDOG resets to %0d", value));
    apb_read(ADDR_INJECT, value);
    if (value != 0)
      fail($sformatf("INJECT resets to %h", value));
    read_counts();
    apb_read(ADDR_STATUS, value);
    if (value != 32'h1)
      fail($sformatf("STATUS after reset is %h, expected READY alone", value));
    apb_read(12'h018, value);
    apb_read(12'h040, value);
    apb_write(12'hFFC, 32'hFFFF_FFFF);
    apb_read(12'h01C, value);
    apb_write(ADDR_INTERVAL, 32'h0);
    apb_read(ADDR_INTERVAL, value);
    if (value != 1)
      fail($sformatf("INTERVAL written 0 reads %0d", value));
    apb_write(ADDR_INTERVAL, 32'hABCD_0123);
    apb_read(ADDR_INTERVAL, value);
    if (value != 32'h0123)
      fail($sformatf("INTERVAL written ABCD0123 reads %h", value));
    case_end(1);
  endtask

  task automatic case_merges();
    logic [28:0] region;
    case_begin("merges and youngest bytes");
    configure(16, 4096);
    u_cores.slip        = 3;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 50;
    u_cores.lookup_span = 4;
    region = 29'h0100_0000;
    u_cores.lookup_region = region;
    for (int n = 0; n < 120; n++)
      store(region + 29'($urandom_range(3, 0)), random_data(), 8'($urandom_range(255, 1)));
    wait_sent(4000);
    flush_clean(8000);
    check_memory();
    quiet_cores();
    case_end(u_cores.commits_seen >= 7);
  endtask

  task automatic case_dr1();
    logic [28:0] x;
    case_begin("DR-1 back-to-back byte stores");
    configure(64, 4096);
    x = 29'h0200_0010;
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 8; b++) begin
        store(x, random_data(), 8'(1 << b));
        u_cores.lookup(x);
      end
      for (int b = 7; b >= 0; b--)
        store(x + 29'(round), random_data(), 8'(1 << b) | 8'(1 << ((b + 3) % 8)));
    end
    wait_sent(2000);
    wait_lookups(200);
    flush_clean(4000);
    check_memory();
    case_end(1);
  endtask

  task automatic case_merge_buffer();
    logic [28:0] base;
    case_begin("5.1 merge buffer X,A,B,C then P to Y, S to X");
    configure(64, 4096);
    base = 29'h0300_0000;
    store(base + 0, random_data(), 8'hFF);
    for (int n = 1; n <= 5; n++)
      store(base + 29'(16 * n), random_data(), 8'hFF);
    store(base + 1, random_data(), 8'h0F);
    store(base + 2, random_data(), 8'hFF);
    store(base + 3, random_data(), 8'hFF);
    store(base + 4, random_data(), 8'hFF);
    store(base + 0, random_data(), 8'h01);
    store(base + 1, random_data(), 8'hF0);
    u_cores.lookup(base + 1);
    u_cores.lookup(base + 0);
    u_cores.lookup(base + 1);
    wait_sent(2000);
    wait_lookups(200);
    flush_clean(4000);
    check_memory();
    case_end(1);
  endtask

  task automatic case_dr2();
    logic [28:0] base;
    case_begin("DR-2 interval of 8 ending in a merge, slip 2");
    configure(8, 4096);
    u_cores.slip = 2;
    base = 29'h0400_0000;
    for (int iv = 0; iv < 4; iv++) begin
      for (int n = 0; n < 7; n++)
        store(base + 29'(8 * iv + n), random_data(), 8'($urandom_range(255, 1)));
      store(base + 29'(8 * iv), random_data(), 8'hFF);
    end
    wait_sent(2000);
    flush_clean(4000);
    check_memory();
    quiet_cores();
    case_end(u_cores.commits_seen >= 4);
  endtask

  task automatic case_dr4();
    logic [28:0] base;
    case_begin("DR-4 miss behind merges and lookups on one bank");
    configure(64, 4096);
    base = 29'h0500_0000;
    for (int n = 0; n < 4; n++)
      store(base + 29'(n), random_data(), 8'hFF);
    for (int n = 0; n < 12; n++) begin
      store(base + 29'(2 * (n % 2)), random_data(), 8'(1 << (n % 8)));
      u_cores.lookup(base + 29'(2 * (n % 2)));
    end
    store(base + 4, random_data(), 8'hFF);
    u_cores.lookup(base + 4);
    store(base + 0, random_data(), 8'h80);
    store(base + 4, random_data(), 8'h01);
    u_cores.lookup(base + 4);
    u_cores.lookup(base + 0);
    store(base + 5, random_data(), 8'hFF);
    u_cores.lookup(base + 5);
    wait_sent(2000);
    wait_lookups(200);
    flush_clean(4000);
    check_memory();
    case_end(1);
  endtask

  task automatic case_zero_strobe();
    logic [28:0] base;
    logic [31:0] value;
    case_begin("zero strobes and INTERVAL 0");
    configure(16, 4096);
    base = 29'h0600_0000;
    store(base, random_data(), 8'hFF);
    store(base, random_data(), 8'h00);
    u_cores.lookup(base);
    store(base + 1, random_data(), 8'h00);
    u_cores.lookup(base + 1);
    store(base + 2, random_data(), 8'h3C);
    wait_sent(1000);
    wait_lookups(100);
    flush_clean(4000);
    apb_write(ADDR_INTERVAL, 0);
    apb_read(ADDR_INTERVAL, value);
    for (int n = 0; n < 6; n++)
      store(base + 29'(8 + n), random_data(), 8'hFF);
    wait_sent(2000);
    flush_clean(4000);
    check_memory();
    case_end(u_cores.commits_seen >= 9);
  endtask

  task automatic case_full_half();
    logic [28:0] base;
    logic [31:0] value;
    int          found;
    case_begin("early end by a full half");
    configure(1100, 8192);
    apb_write(ADDR_EARLY_ENDS, 0);
    u_cores.slip        = 8;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 20;
    base = 29'h0800_0000;
    for (int n = 0; n < 1030; n++)
      store(base + 29'(n), random_data(), 8'hFF);
    wait_sent(8000);
    flush_clean(8000);
    check_memory();
    found = 0;
    foreach (u_ref.ended_iv[i])
      if (u_ref.ended_iv[i].early && u_ref.ended_iv[i].last - u_ref.ended_iv[i].first == 1024)
        found++;
    apb_read(ADDR_EARLY_ENDS, value);
    if (value != 1)
      fail($sformatf("EARLY_ENDS is %0d after one full half", value));
    quiet_cores();
    case_end(found == 1 && value == 1);
  endtask

  task automatic case_full_set();
    logic [28:0] base;
    logic [28:0] recent[$];
    logic [28:0] dword;
    int          early;
    int          followups;
    case_begin("DR-3 early end by a full set, then older dwords");
    configure(2000, 8192);
    u_cores.slip        = 6;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 50;
    u_cores.lookup_span = 8;
    base = 29'h1000_0000;
    for (int n = 0; n < 1000; n++) begin
      if (n % 4 == 3 && recent.size() > 8)
        dword = recent[$urandom_range(recent.size() - 1, recent.size() - 8)];
      else begin
        dword = base + 29'($urandom_range(29'h00F_FFFF, 0));
        recent.push_back(dword);
      end
      store(dword, random_data(), 8'($urandom_range(255, 1)));
    end
    wait_sent(10000);
    flush_clean(10000);
    check_memory();
    early     = 0;
    followups = 0;
    foreach (u_ref.ended_iv[i])
      if (u_ref.ended_iv[i].early && u_ref.ended_iv[i].last - u_ref.ended_iv[i].first < 1024) begin
        early++;
        followups += u_ref.refers_back(u_ref.ended_iv[i].first, u_ref.ended_iv[i].last, 16);
      end
    $display("INFO  full-set early ends %0d, stores to an ended interval's dwords within 16 after %0d",
             early, followups);
    quiet_cores();
    case_end(early >= 1 && followups >= 1);
  endtask

  task automatic case_staging_flush();
    longint start;
    int     accepted;
    longint commits;
    case_begin("5.2 flush with ten accepted stores in staging");
    configure(8, 4096);
    u_cores.slip = 2;
    commits = u_cores.commits_seen;
    u_axi.hold_off = 1;
    start = u_cores.lead_accepts;
    for (int n = 0; n < 28; n++)
      store(29'h0700_0000 + 29'(n), random_data(), 8'hFF);
    cycles(300);
    accepted = int'(u_cores.lead_accepts - start);
    $display("INFO  lead stores accepted with the drain held: %0d, commits %0d", accepted,
             u_cores.commits_seen - commits);
    fork
      begin
        logic [31:0] status;
        flush(8000, status);
      end
      begin
        cycles(200);
        u_axi.hold_off = 0;
      end
    join
    flush_clean(8000);
    check_memory();
    quiet_cores();
    case_end(accepted >= 26 && u_cores.commits_seen - commits >= 2);
  endtask

  task automatic case_restart();
    longint base;
    longint rollbacks;
    int     expect_restart;
    bit     restarted;
    case_begin("5.3 rollback restarts from the previous core_cut");
    configure(8, 4096);
    u_cores.slip = 3;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    expect_restart = u_ref.lead_position() + 16;
    for (int n = 0; n < 40; n++)
      store(29'h0900_0000 + 29'(n % 13), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 20;
    restarted = 0;
    for (int waited = 0; waited < 4000 && !restarted; waited++) begin
      @(posedge clk);
      if (u_cores.rollbacks_seen != rollbacks) begin
        restarted = 1;
        @(posedge clk);
        if (u_cores.restart_point != expect_restart || u_ref.cut_point != expect_restart)
          fail($sformatf("restart at %0d (cores) and %0d (model), expected %0d", u_cores.restart_point,
                         u_ref.cut_point, expect_restart));
      end
    end
    wait_sent(4000);
    flush_clean(4000);
    check_memory();
    quiet_cores();
    case_end(restarted);
  endtask

  task automatic case_flush_mismatch(string name, int aw_stall);
    longint      base;
    logic [31:0] status;
    bit          rolled;
    case_begin(name);
    configure(64, 4096);
    u_cores.slip       = 60;
    u_axi.aw_stall_pct = aw_stall;
    u_axi.w_stall_pct  = aw_stall;
    base = u_cores.program_size();
    for (int n = 0; n < 24; n++)
      store(29'h0A00_0000 + 29'(n % 9), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 20;
    while (!u_cores.lead_done())
      @(posedge clk);
    flush(8000, status);
    rolled = status[STATUS_ROLLED_BACK];
    if (!rolled)
      fail("flush with a mismatch in its interval did not end with FLUSH_ROLLED_BACK");
    flush_clean(8000);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(rolled);
  endtask

  task automatic case_watchdog_checker();
    longint rollbacks;
    longint base;
    case_begin("5.6 checker stops, the watchdog rolls back");
    configure(32, 300);
    u_cores.slip = 5;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 40; n++)
      store(29'h0B00_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.chk_halt = base + 10;
    u_ref.expect_watchdog(1);
    for (int waited = 0; waited < 3000 && u_cores.rollbacks_seen == rollbacks; waited++)
      @(posedge clk);
    u_ref.expect_watchdog(0);
    wait_sent(4000);
    flush_clean(4000);
    check_memory();
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1);
  endtask

  task automatic case_watchdog_lead();
    longint rollbacks;
    longint base;
    case_begin("lead stops, the watchdog rolls back");
    configure(32, 300);
    u_cores.slip = 5;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 40; n++)
      store(29'h0C00_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.lead_halt = base + 12;
    while (u_cores.chk_index() < base + 12)
      @(posedge clk);
    u_cores.chk_run_ahead = 1;
    u_ref.expect_watchdog(1);
    for (int waited = 0; waited < 3000 && u_cores.rollbacks_seen == rollbacks; waited++)
      @(posedge clk);
    u_ref.expect_watchdog(0);
    wait_sent(4000);
    flush_clean(4000);
    check_memory();
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1);
  endtask

  task automatic case_watchdog_off();
    longint rollbacks;
    longint base;
    case_begin("watchdog off, checker stalled");
    configure(32, 0);
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 20; n++)
      store(29'h0D00_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.chk_halt = base + 5;
    cycles(1200);
    u_cores.chk_halt = -1;
    wait_sent(2000);
    configure(32, 4096);
    flush_clean(4000);
    check_memory();
    case_end(u_cores.rollbacks_seen == rollbacks);
  endtask

  // Mismatches at several slips, each in a different interval. With lead
  // gaps of 60% the other half has drained before each comparison, so the
  // rollback lands while the next interval's stores are being placed. With
  // gaps of 40% the lead often waits for a half, and the comparison can
  // meet the cycle in which the drained half is freed.
  task automatic case_rollback_placing(string name, int gap, int mismatches);
    logic [31:0] value;
    longint      base;
    longint      rollbacks;
    int          landed;
    int          rounds;
    case_begin(name);
    configure(32, 4096);
    quiet_axi();
    quiet_cores();
    u_cores.lead_gap_pct = gap;
    rollbacks = u_cores.rollbacks_seen;
    landed = rollbacks_after_store;
    base = u_cores.program_size();
    for (int n = 0; n < 32 * (2 * mismatches + 4); n++)
      store(29'h0F00_0000 + 29'(n), random_data(), 8'hFF);
    apb_write(ADDR_ROLLBACKS, 0);
    apb_write(ADDR_TIMEOUTS, 0);
    rounds = 0;
    for (int r = 0; r < mismatches; r++) begin
      u_cores.slip = 2 + r % 8;
      u_cores.corrupt_index = base + 32 * (2 * r + 1) + 31 - r % 4;
      for (int waited = 0; waited < 4000 && u_cores.rollbacks_seen == rollbacks + rounds; waited++)
        @(posedge clk);
      if (u_cores.rollbacks_seen == rollbacks + rounds) begin
        fail($sformatf("no rollback within 4000 cycles of mismatch %0d", r));
        break;
      end
      rounds++;
    end
    $display("INFO  %0d mismatches, %0d rollbacks, %0d of them within 8 cycles of a lead store", rounds,
             u_cores.rollbacks_seen - rollbacks, rollbacks_after_store - landed);
    wait_sent(20000);
    flush_clean(20000);
    check_memory();
    apb_read(ADDR_ROLLBACKS, value);
    if (value != mismatches)
      fail($sformatf("ROLLBACKS is %0d after %0d mismatches", value, mismatches));
    apb_read(ADDR_TIMEOUTS, value);
    if (value != 0)
      fail($sformatf("TIMEOUTS is %0d with the checker never stalled", value));
    quiet_cores();
    case_end(rounds == mismatches && u_cores.rollbacks_seen == rollbacks + mismatches
             && rollbacks_after_store - landed >= mismatches / 2);
  endtask

  // The slot count starts again when a discarded half is opened, so the
  // replayed interval fills the half with exactly 1024 entries before its
  // early end.
  task automatic case_full_half_rollback();
    longint      base;
    longint      rollbacks;
    int          ended_before;
    int          full;
    int          other;
    logic [31:0] value;
    case_begin("early end by a full half after a rollback");
    configure(1100, 8192);
    quiet_axi();
    quiet_cores();
    u_cores.slip = 8;
    apb_write(ADDR_EARLY_ENDS, 0);
    rollbacks = u_cores.rollbacks_seen;
    ended_before = u_ref.ended_iv.size();
    base = u_cores.program_size();
    for (int n = 0; n < 1100; n++)
      store(29'h1800_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.corrupt_index = base + 1000;
    for (int waited = 0; waited < 8000 && u_cores.rollbacks_seen == rollbacks; waited++)
      @(posedge clk);
    wait_sent(20000);
    flush_clean(20000);
    check_memory();
    full  = 0;
    other = 0;
    for (int i = ended_before; i < u_ref.ended_iv.size(); i++)
      if (u_ref.ended_iv[i].early) begin
        if (u_ref.ended_iv[i].last - u_ref.ended_iv[i].first == HALF_ENTRIES)
          full++;
        else
          other++;
      end
    if (other != 0)
      fail($sformatf("%0d intervals of distinct dwords ended early short of %0d entries", other, HALF_ENTRIES));
    if (full != 2)
      fail($sformatf("%0d early ends at %0d entries, expected one before and one after the rollback", full,
                     HALF_ENTRIES));
    apb_read(ADDR_EARLY_ENDS, value);
    if (value != 2)
      fail($sformatf("EARLY_ENDS is %0d, expected 2", value));
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1 && full == 2);
  endtask

  task automatic case_rollback_draining();
    longint base;
    longint rollbacks;
    case_begin("rollback with an older interval draining");
    configure(16, 4096);
    u_cores.slip        = 6;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 40;
    u_cores.lookup_span = 16;
    u_axi.aw_stall_pct  = 85;
    u_axi.w_stall_pct   = 85;
    u_axi.b_delay_max   = 12;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 96; n++)
      store(29'h0E00_0000 + 29'($urandom_range(40, 0)), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 40;
    wait_sent(20000);
    flush_clean(20000);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(u_cores.rollbacks_seen == rollbacks + 1);
  endtask


  // ----------------------------------------------------------------------
  // Protocol model cases
  // ----------------------------------------------------------------------

  task automatic wait_lead_accepts(longint count, int limit);
    for (int waited = 0; waited < limit && u_cores.lead_accepts < count; waited++)
      @(posedge clk);
    if (u_cores.lead_accepts < count)
      fail($sformatf("lead store %0d not accepted within %0d cycles", count, limit));
  endtask

  task automatic wait_rollback(longint seen, int limit);
    for (int waited = 0; waited < limit && u_cores.rollbacks_seen == seen; waited++)
      @(posedge clk);
  endtask

  task automatic clear_counts();
    apb_write(ADDR_ROLLBACKS, 0);
    apb_write(ADDR_TIMEOUTS, 0);
    apb_write(ADDR_COMMITS, 0);
    apb_write(ADDR_INDEX_ERR, 0);
  endtask

  task automatic expect_count(logic [11:0] addr, string name, int want);
    logic [31:0] value;
    apb_read(addr, value);
    if (value != want)
      fail($sformatf("%s is %0d, expected %0d", name, value, want));
  endtask

  task automatic expect_written_once(logic [28:0] dword);
    if (u_axi.writes_to(dword) != 1)
      fail($sformatf("dword %h written to memory %0d times, expected once", dword, u_axi.writes_to(dword)));
  endtask

  task automatic expect_memory_byte(logic [28:0] dword, int lane, logic [7:0] want);
    bit         present;
    logic [7:0] got;
    got = u_axi.peek({dword, 3'(lane)}, present);
    if (!present || got != want)
      fail($sformatf("memory byte %0d of dword %h is %h (written %0b), expected %h", lane, dword, got, present,
                     want));
  endtask

  // Five byte-0 stores to one dword with INTERVAL 4, so the fourth closes
  // the interval and the fifth opens the next. The gap is counted in edges
  // from the fourth store's acceptance, 1 being back to back.
  task automatic case_merge_next_interval(int gap, int slip);
    logic [28:0] x;
    longint      accepts;
    longint      fifth;
    int          checked;
    case_begin($sformatf("6.1 merge while the next interval starts, gap %0d, slip %0d", gap, slip));
    configure(4, 4096);
    u_cores.slip = slip;
    x = 29'h0190_0000 + 29'(16 * gap + slip);
    port_log_clear();
    accepts = u_cores.lead_accepts;
    for (int n = 0; n < 3; n++) begin
      store(x, 64'(8'h11 * (n + 1)), 8'h01);
      wait_lead_accepts(accepts + n + 1, 200);
      cycles(3);
    end
    store(x, 64'h44, 8'h01);
    if (gap > 1) begin
      wait_lead_accepts(accepts + 4, 200);
      if (gap > 2)
        cycles(gap - 2);
    end
    u_cores.lookup_region = x;
    u_cores.lookup_mode   = 2;
    store(x, 64'h55, 8'h01);
    wait_lead_accepts(accepts + 5, 200);
    cycles(40);
    u_cores.lookup_mode = 0;
    wait_lookups(100);
    fifth = lead_edges[lead_edges.size() - 1];
    $display("INFO  fourth and fifth stores accepted %0d edges apart",
             fifth - lead_edges[lead_edges.size() - 2]);
    checked = 0;
    foreach (rsp_edge[i])
      if (rsp_edge[i] >= fifth) begin
        checked++;
        if (rsp_err[i] || !rsp_mask[i][0] || rsp_data[i][7:0] != 8'h55)
          fail($sformatf("lookup accepted %0d edges after the fifth store returned byte 0 = %h, mask %b, err %0b",
                         rsp_edge[i] - fifth, rsp_data[i][7:0], rsp_mask[i], rsp_err[i]));
      end
    if (checked < 15)
      fail($sformatf("only %0d lookups accepted from the fifth store on", checked));
    flush_clean(4000);
    expect_memory_byte(x, 0, 8'h55);
    check_memory();
    quiet_cores();
    case_end(checked >= 15);
  endtask

  // X byte 1 then byte 0, then four other dwords at the full rate, so X
  // has left the merge buffer before the second store's merge step. With
  // merges the four others were logged beforehand and merge again. Only
  // three others share X's set, because a fifth tag would end the interval.
  task automatic case_merge_lost(bit merges, bit same_set);
    logic [28:0] x;
    logic [28:0] other[4];
    int          found;
    string kind;
    string where;
    kind  = merges ? "merge" : "allocate";
    where = same_set ? ", same set" : "";
    case_begin($sformatf("6.2 merge buffer entry lost, others %s%s", kind, where));
    configure(64, 4096);
    u_cores.slip = 4;
    x = 29'h01A0_0000 + 29'(64 * {merges, same_set});
    for (int n = 0; n < 4; n++)
      other[n] = same_set && n < 3 ? x ^ (29'(n + 1) | 29'(n + 1) << 9) : x + 29'(16 * (n + 1));
    if (merges) begin
      foreach (other[n])
        store(other[n], random_data(), 8'hFF);
      wait_sent(500);
      cycles(40);
    end
    port_log_clear();
    store(x, 64'hA100, 8'h02);
    store(x, 64'hB0, 8'h01);
    foreach (other[n])
      store(other[n], random_data(), merges ? 8'($urandom_range(255, 1)) : 8'hFF);
    while (!u_cores.lead_done())
      @(posedge clk);
    u_cores.lookup(x);
    wait_lookups(100);
    found = 0;
    foreach (rsp_addr[i])
      if (rsp_addr[i] == x) begin
        found++;
        if (rsp_err[i] || rsp_mask[i] != 8'h03 || rsp_data[i][15:0] != 16'hA1B0)
          fail($sformatf("lookup of X returned data %h, mask %h, err %0b, expected bytes A1 B0 with mask 03",
                         rsp_data[i], rsp_mask[i], rsp_err[i]));
      end
    if (found != 1)
      fail($sformatf("%0d responses for the lookup of X", found));
    flush_clean(4000);
    expect_memory_byte(x, 0, 8'hB0);
    expect_memory_byte(x, 1, 8'hA1);
    check_memory();
    quiet_cores();
    case_end(found == 1);
  endtask

  // Responses held 200 cycles, so each half stays taken long after its
  // writes and the next interval waits for it.
  task automatic case_free_after_b();
    logic [28:0] region;
    case_begin("6.6 FREE_AFTER_B, every write response held 200 cycles");
    configure(2, 4096);
    clear_counts();
    u_axi.b_delay_fixed = 200;
    u_cores.slip        = 3;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 50;
    u_cores.lookup_span = 6;
    region = 29'h01B0_0000;
    u_cores.lookup_region = region;
    for (int n = 0; n < 40; n++)
      store(region + 29'($urandom_range(5, 0)), random_data(), 8'($urandom_range(255, 1)));
    wait_sent(20000);
    u_cores.lookup_mode = 0;
    flush_clean(20000);
    expect_count(ADDR_INDEX_ERR, "INDEX_ERR", 0);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(u_cores.commits_seen >= 10);
  endtask

  // A mismatch in the second interval after a clean start.
  task automatic case_latest_cut();
    longint base;
    longint rollbacks;
    case_begin("6.5 rollback to the latest cut");
    configure(8, 4096);
    u_cores.slip = 3;
    port_log_clear();
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 32; n++)
      store(29'h01C0_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.corrupt_index = base + 8 + 5;
    wait_rollback(rollbacks, 4000);
    wait_sent(4000);
    if (!lead_replayed || lead_replay_addr != u_cores.prog_addr[base + 8]
        || lead_replay_data != u_cores.prog_data[base + 8])
      fail($sformatf("lead store after core_rollback is %h %h, expected the interval's first %h %h",
                     lead_replay_addr, lead_replay_data, u_cores.prog_addr[base + 8], u_cores.prog_data[base + 8]));
    if (!chk_replayed || chk_replay_addr != u_cores.prog_addr[base + 8]
        || chk_replay_data != u_cores.prog_data[base + 8])
      fail($sformatf("checker store after core_rollback is %h %h, expected the interval's first %h %h",
                     chk_replay_addr, chk_replay_data, u_cores.prog_addr[base + 8], u_cores.prog_data[base + 8]));
    flush_clean(4000);
    for (int n = 0; n < 32; n++)
      expect_written_once(29'h01C0_0000 + 29'(n));
    check_memory();
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1);
  endtask

  // INTERVAL 2 and the lead halted after two stores, while the checker
  // offers its third store as soon as it may.
  task automatic case_watchdog_order(int watchdog);
    longint base;
    longint rollbacks;
    longint commits;
    longint commits_at_rollback;
    case_begin($sformatf("6.4 watchdog before an older comparison, WATCHDOG %0d", watchdog));
    configure(2, watchdog);
    clear_counts();
    u_cores.slip = 1;
    rollbacks = u_cores.rollbacks_seen;
    commits   = u_cores.commits_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 6; n++)
      store(29'h01D0_0000 + 29'(8 * watchdog + n), random_data(), 8'hFF);
    port_log_clear();
    u_cores.lead_halt     = base + 2;
    u_cores.chk_run_ahead = 1;
    u_ref.expect_watchdog(1);
    wait_rollback(rollbacks, 3000);
    commits_at_rollback = u_cores.commits_seen;
    u_ref.expect_watchdog(0);
    $display("INFO  core_rollback at cycle %0d after %0d commits", rollback_cycle, commits_at_rollback - commits);
    apb_write(ADDR_WATCHDOG, 4096);
    if (u_cores.rollbacks_seen != rollbacks + 1)
      fail("no core_rollback with the lead halted and the checker offering ahead");
    if (commits_at_rollback != commits + 1)
      fail($sformatf("%0d commits before core_rollback, expected the two-store interval alone",
                     commits_at_rollback - commits));
    wait_sent(4000);
    flush_clean(4000);
    for (int n = 0; n < 6; n++)
      expect_written_once(29'h01D0_0000 + 29'(8 * watchdog + n));
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", 1);
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", 1);
    expect_count(ADDR_COMMITS, "COMMITS", 3);
    check_memory();
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1 && commits_at_rollback == commits + 1);
  endtask

  // The checker offers its restart store from the rollback on, so it is
  // refused through the whole sweep.
  task automatic case_watchdog_sweep();
    longint base;
    longint rollbacks;
    longint accepts;
    case_begin("6.3 mismatch with the checker offering through the sweep, WATCHDOG 16");
    configure(8, 16);
    clear_counts();
    u_cores.slip = 3;
    port_log_clear();
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 24; n++)
      store(29'h01E0_0000 + 29'(n), random_data(), 8'hFF);
    u_cores.corrupt_index = base + 12;
    wait_rollback(rollbacks, 4000);
    @(posedge clk);
    u_cores.chk_run_ahead = 1;
    accepts = u_cores.lead_accepts;
    wait_lead_accepts(accepts + 1, 2000);
    u_cores.chk_run_ahead = 0;
    $display("INFO  checker refused %0d cycles with the ports held, longest refusal with them open %0d",
             refused_held, refused_open_max);
    if (refused_held < 500)
      fail($sformatf("checker offered through %0d cycles of the sweep, expected about 512", refused_held));
    wait_sent(4000);
    configure(8, 4096);
    flush_clean(4000);
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", 1);
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", 0);
    check_memory();
    quiet_cores();
    case_end(u_cores.rollbacks_seen == rollbacks + 1 && refused_held >= 500);
  endtask

  // BIST with an interval open and WATCHDOG 16. The checker offers ahead of
  // the lead from the moment BIST holds the ports, or (early set) from the
  // request on, through the flush part as well.
  task automatic case_watchdog_bist(bit early);
    logic [31:0] status;
    logic [28:0] region;
    longint      base;
    longint      start;
    longint      rollbacks;
    bit          done;
    string when;
    when = early ? " from the request on" : "";
    case_begin($sformatf("6.3 checker offering during BIST%s, WATCHDOG 16", when));
    configure(256, 16);
    clear_counts();
    quiet_axi();
    u_cores.slip = 4;
    port_log_clear();
    rollbacks = u_cores.rollbacks_seen;
    region = 29'h01F0_0000 + 29'(256 * early);
    base = u_cores.program_size();
    for (int n = 0; n < 30; n++)
      store(region + 29'(n % 20), random_data(), 8'($urandom_range(255, 1)));
    u_cores.lead_halt = base + 20;
    while (u_cores.lead_index() < base + 20)
      @(posedge clk);
    cycles(30);
    if (early)
      u_axi.b_delay_fixed = 100;
    start = cycle;
    apb_write(ADDR_CTRL, 32'h2);

    // the request is taken, so the result of the earlier BIST is gone
    apb_read(ADDR_STATUS, status);
    if ((status[STATUS_BIST_BUSY] || status[STATUS_FLUSH_BUSY]) && (status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS]))
      fail($sformatf("STATUS %h, BIST_DONE or BIST_PASS of the earlier BIST still set after the request was taken",
                     status));
    if (early)
      u_cores.chk_run_ahead = 1;
    while (ports_held_run < 16 && cycle - start < 4000)
      @(posedge clk);
    u_cores.chk_run_ahead = 1;

    // release the lead as soon as the ports open again
    while (!core_lead_ready && cycle - start < 20000)
      @(posedge clk);
    u_cores.lead_halt = -1;
    wait_lead_accepts(u_cores.lead_accepts + 1, 200);
    u_cores.chk_run_ahead = 0;
    apb_read(ADDR_STATUS, status);
    done = !status[STATUS_BIST_BUSY] && !status[STATUS_FLUSH_BUSY];
    $display("INFO  request at cycle %0d, STATUS %h, core_rollback at cycle %0d", start, status, rollback_cycle);
    $display("INFO  checker refused %0d cycles with the ports held, longest refusal with them open %0d",
             refused_held, refused_open_max);

    // A refused checker store does not run the watchdog while the lead
    // port is stopped by the request, so no timeout may come however long
    // the checker is refused.
    if (u_cores.rollbacks_seen != rollbacks)
      fail($sformatf("core_rollback at cycle %0d, the checker was refused %0d cycles with the lead port stopped",
                     rollback_cycle, refused_open_max));
    if (!done || !status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[STATUS_ROLLED_BACK])
      fail($sformatf("STATUS %h, expected BIST_DONE and BIST_PASS", status));
    if (refused_held < BIST_CYCLES)
      fail($sformatf("checker offered through %0d held cycles, BIST alone takes %0d", refused_held,
                     BIST_CYCLES));
    if (early && refused_open_max < 16 + 2)
      fail($sformatf("checker refused only %0d cycles in the flush part, the case needs more than WATCHDOG",
                     refused_open_max));
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", 0);
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", 0);
    wait_ready(2000);
    configure(256, 4096);
    wait_sent(4000);
    flush_clean(8000);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(done && (early ? refused_open_max >= 16 - 2 : refused_held >= BIST_CYCLES));
  endtask

  // ----------------------------------------------------------------------
  // Requests against a rollback and its sweep
  // ----------------------------------------------------------------------

  // Driven by tb/rlb_request_probe.sv, which the RTL runs bind
  wire probe_bound;
  wire probe_flush_request;
  wire probe_bist_request;
  wire probe_sweep_busy;
  wire probe_flush_busy;
  wire probe_bist_busy;

  function automatic bit probe_on();
    return probe_bound === 1'b1;
  endfunction

  // Events of one trial, each numbered by the clk edge that ends its cycle
  longint trial_edge;
  bit     trial_armed;
  longint seen_rollback;
  longint seen_request;
  longint seen_sweep_first;
  longint seen_sweep_last;
  longint seen_ports_open;
  bit     sweep_over;

  // Busy bits, the first AXI error response and the lead stores from the
  // reopening of the ports, on the same edge numbers
  longint seen_flush_rise;
  longint seen_flush_fall;
  longint seen_bist_rise;
  longint seen_bist_fall;
  longint seen_error;
  longint open_accepts [$];
  bit     open_accepts_busy [$];
  bit     open_offered;
  longint open_ready_late;
  longint start_position;
  bit     start_pending;
  longint fall_ref_cycle;
  bit     fall_pending;

  always @(posedge clk) begin
    trial_edge++;
    if (trial_armed && rst_n) begin
      if (probe_flush_busy === 1'b1 && seen_flush_rise < 0)
        seen_flush_rise = trial_edge;
      if (probe_flush_busy === 1'b0 && seen_flush_rise >= 0 && seen_flush_fall < 0) begin
        seen_flush_fall = trial_edge;
        fall_pending    = 1;
      end
      if (probe_bist_busy === 1'b1 && seen_bist_rise < 0)
        seen_bist_rise = trial_edge;
      if (probe_bist_busy === 1'b0 && seen_bist_rise >= 0 && seen_bist_fall < 0)
        seen_bist_fall = trial_edge;
      if (m_axi_bvalid && m_axi_bready && m_axi_bresp[1] && seen_error < 0)
        seen_error = trial_edge;
      if (seen_ports_open >= 0) begin
        if (core_lead_valid && core_lead_ready) begin
          open_accepts.push_back(trial_edge);
          open_accepts_busy.push_back(probe_flush_busy === 1'b1);
        end
        if (core_lead_ready && trial_edge > seen_ports_open && open_ready_late < 0)
          open_ready_late = trial_edge;
      end
      if (core_rollback && seen_rollback < 0)
        seen_rollback = trial_edge;
      if ((probe_flush_request === 1'b1 || probe_bist_request === 1'b1) && seen_request < 0)
        seen_request = trial_edge;
      if (seen_rollback >= 0 && !sweep_over) begin
        if (probe_sweep_busy === 1'b1) begin
          if (seen_sweep_first < 0)
            seen_sweep_first = trial_edge;
          seen_sweep_last = trial_edge;
        end else if (seen_sweep_first >= 0)
          sweep_over = 1;
      end
      if (seen_rollback >= 0 && trial_edge > seen_rollback && seen_ports_open < 0
          && (core_chk_ready || core_lkup_ready)) begin
        seen_ports_open = trial_edge;
        open_offered    = core_lead_valid;
        if (core_lead_valid && core_lead_ready) begin
          open_accepts.push_back(trial_edge);
          open_accepts_busy.push_back(probe_flush_busy === 1'b1);
          start_pending = 1;
        end
      end
    end
  end

  // The reference model takes a store on the same edge, so its position
  // and the model's cycle of a fall are read half a cycle later
  always @(negedge clk) begin
    if (start_pending)
      start_position = u_ref.lead_position() - 1;
    if (fall_pending)
      fall_ref_cycle = u_ref.cyc;
    start_pending = 0;
    fall_pending  = 0;
  end

  function automatic void trial_arm();
    trial_armed      = 1;
    seen_rollback    = -1;
    seen_request     = -1;
    seen_sweep_first = -1;
    seen_sweep_last  = -1;
    seen_ports_open  = -1;
    sweep_over       = 0;
    seen_flush_rise  = -1;
    seen_flush_fall  = -1;
    seen_bist_rise   = -1;
    seen_bist_fall   = -1;
    seen_error       = -1;
    open_offered     = 0;
    open_ready_late  = -1;
    start_position   = -1;
    fall_ref_cycle   = -1;
    open_accepts.delete();
    open_accepts_busy.delete();
  endfunction

  function automatic string request_place(longint request, longint acted, longint first, longint last);
    if (request < acted)
      return $sformatf("%0d before the acted-on cycle", acted - request);
    if (request == acted)
      return "in the acted-on cycle";
    if (request < first)
      return $sformatf("in wait cycle %0d", request - acted);
    if (request == first)
      return "in the first sweep cycle";
    if (request < last)
      return $sformatf("in sweep cycle %0d of %0d", request - first + 1, last - first + 1);
    if (request == last)
      return "in the last sweep cycle";
    if (request == last + 1)
      return "in the cycle after the sweep";
    return $sformatf("%0d cycles after the sweep", request - last);
  endfunction

  // Cycles seen in a case's trials, counted from the aligning pclk edge:
  // the acted-on cycle by trigger delay and the request pulse by launch.
  // The sweep's ends are counted from the acted-on cycle.
  int     sweep_trials;
  int     start_offers;
  int     start_stores;
  longint rollback_at [int];
  longint pulse_at [int];
  bit     tried [int];
  int     sweep_first_at;
  int     sweep_last_at;
  longint align_edge;

  // The rollback moves by one cycle per trigger cycle on average, but a
  // mismatch only in steps of two, so the nearest trial seen is used
  function automatic longint predict(longint seen [int], int at, int step, longint guess);
    int nearest;
    bit found;
    found = 0;
    foreach (seen[k])
      if (!found || (k > at ? k - at : at - k) < (nearest > at ? nearest - at : at - nearest)) begin
        nearest = k;
        found   = 1;
      end
    if (!found)
      return guess + step * at;
    return seen[nearest] + step * (at - nearest);
  endfunction

  // One trial. Interval A commits, its drain held when hold is set. The
  // checker then sends interval B with its last store changed, or stops
  // after B's second store and the watchdog (64 cycles) expires. From one
  // pclk edge, the CTRL write starts launch pclk edges later and the
  // checker or lead is released trigger clk cycles later.
  task automatic sweep_trial(bit bist, bit watchdog, bit hold, bit write, int launch, int trigger,
                             output longint acted, output longint request);
    logic [31:0] prior;
    logic [31:0] taken;
    logic [31:0] swept;
    logic [31:0] status;
    logic [31:0] fields;
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    longint      start;
    longint      written_edge;
    longint      read_edge;
    longint      busy_edge;
    longint      drained;
    int          position;
    bit          known;
    bit          rolled;
    bit          held;
    bit          in_flush;
    string       place;

    region = 29'h0220_0000 + 29'(64 * sweep_trials);
    sweep_trials++;
    u_axi.hold_off = hold;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 16; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    if (watchdog)
      u_cores.lead_halt = base + 10;
    else begin
      u_cores.chk_halt      = base + 15;
      u_cores.corrupt_index = base + 15;
    end
    for (int waited = 0; waited < 2000 && u_cores.chk_index() < base + (watchdog ? 10 : 15); waited++)
      @(posedge clk);
    cycles(40);
    apb_read(ADDR_STATUS, prior);
    taken = '0;

    // Trigger and write from one pclk edge. Each step off an edge keeps the
    // APB driver from taking the write on that edge itself.
    @(posedge pclk);
    #1;
    align_edge = trial_edge;
    trial_arm();
    u_ref.expect_watchdog(watchdog);
    ports_held_max = 0;
    fork
      if (write) begin
        repeat (launch)
          @(posedge pclk);
        #1;
        apb_write(ADDR_CTRL, bist ? 32'h2 : 32'h1);
        written_edge = trial_edge;
        position = u_ref.flush_position;
        apb_read(ADDR_STATUS, taken);
      end
      begin
        cycles(trigger);
        #1;
        if (watchdog) begin
          u_cores.chk_halt  = base + 10;
          u_cores.lead_halt = -1;
        end else
          u_cores.chk_halt = -1;
      end
    join
    wait_rollback(rollbacks, 4000);
    u_ref.expect_watchdog(0);
    for (int waited = 0; waited < 2000 && seen_ports_open < 0; waited++)
      @(posedge clk);
    if (seen_rollback < 0 || seen_ports_open < 0)
      fail($sformatf("trial %0d: core_rollback at %0d, ports open again at %0d", sweep_trials, seen_rollback,
                     seen_ports_open));

    // the drain released, then until the request is done
    busy_edge = -1;
    read_edge = trial_edge;
    apb_read(ADDR_STATUS, swept);
    if (swept[STATUS_FLUSH_BUSY])
      busy_edge = read_edge;
    u_axi.hold_off = 0;
    start = cycle;
    do begin
      cycles(bist ? 200 : 20);
      read_edge = trial_edge;
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_FLUSH_BUSY])
        busy_edge = read_edge;
    end while ((status[STATUS_FLUSH_BUSY] || status[STATUS_BIST_BUSY]) && cycle - start < 12000);
    acted   = seen_rollback - 1;
    request = seen_request;

    if (write) begin
      known  = probe_on() && request >= 0;
      rolled = status[STATUS_ROLLED_BACK];
      fields = prior & 32'h0FFF_0030;
      place  = known ? request_place(request, acted, seen_sweep_first, seen_sweep_last) : "not seen (no probe)";

      // a request that meets the rollback or comes after it is not rolled back
      if (known && rolled != (request < acted))
        fail($sformatf("CTRL %0d pulsed %s ends with FLUSH_ROLLED_BACK %0b", bist ? 2 : 1, place, rolled));
      if (taken[STATUS_ROLLED_BACK] && !rolled || swept[STATUS_ROLLED_BACK] != rolled)
        fail($sformatf("FLUSH_ROLLED_BACK reads %0b, %0b and %0b through one request", taken[STATUS_ROLLED_BACK],
                       swept[STATUS_ROLLED_BACK], rolled));
      if (taken[STATUS_ROLLED_BACK] && known && request >= acted)
        fail($sformatf("STATUS %h, FLUSH_ROLLED_BACK not cleared by CTRL %0d pulsed %s", taken, bist ? 2 : 1,
                       place));
      if (status[STATUS_FLUSH_BUSY] || status[STATUS_BIST_BUSY] || status[9:8] != 0)
        fail($sformatf("STATUS %h %0d cycles after the drain was released, CTRL %0d pulsed %s", status,
                       cycle - start, bist ? 2 : 1, place));

      if (!bist) begin
        // the held drain keeps a taken flush busy either way
        if (!taken[STATUS_FLUSH_BUSY] || taken[STATUS_BIST_BUSY] || (taken & 32'h0FFF_0030) != fields)
          fail($sformatf("STATUS %h after CTRL 1 pulsed %s, %h before it, expected FLUSH_BUSY alone to rise",
                         taken, place, prior));
        if (!swept[STATUS_FLUSH_BUSY])
          fail($sformatf("STATUS %h after the sweep with the drain held, CTRL 1 pulsed %s", swept, place));
        if ((status & 32'h0FFF_0030) != fields)
          fail($sformatf("STATUS %h at the end, BIST fields %h before CTRL 1", status, fields));
        if (!rolled && u_ref.undrained_below(position) != 0)
          fail($sformatf("flush pulsed %s complete with %0d accepted stores not in memory", place,
                         u_ref.undrained_below(position)));
      end else begin
        if (!taken[STATUS_BIST_BUSY] || (taken & 32'h0FFF_0030) != 0)
          fail($sformatf("STATUS %h after CTRL 2 pulsed %s, expected BIST_BUSY with the BIST fields cleared",
                         taken, place));
        if (known && request >= acted && request + 32 < seen_sweep_last && !taken[STATUS_FLUSH_BUSY])
          fail($sformatf("STATUS %h after CTRL 2 pulsed %s, FLUSH_BUSY low during the sweep", taken, place));
        if (!rolled && (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[27:16] != 0
                        || ports_held_max < BIST_CYCLES + CLEAR_CYCLES))
          fail($sformatf("STATUS %h, ports held %0d cycles after CTRL 2 pulsed %s, expected BIST to run and pass",
                         status, ports_held_max, place));
        if (rolled && (status[STATUS_BIST_DONE] || ports_held_max >= BIST_CYCLES))
          fail($sformatf("STATUS %h, ports held %0d cycles after CTRL 2 rolled back, BIST must not start", status,
                         ports_held_max));
      end
      // A held request starts in the first cycle of open ports, and only
      // the store taken in that cycle joins its flush. Without the probe
      // the flush counts as running up to the last STATUS read that showed
      // it busy.
      held = known ? request >= acted && request <= seen_ports_open : !rolled && written_edge < seen_ports_open;
      if (held) begin
        foreach (open_accepts[i]) begin
          in_flush = probe_on() ? open_accepts_busy[i] : open_accepts[i] <= busy_edge;
          if (in_flush && open_accepts[i] != seen_ports_open)
            fail($sformatf("lead store accepted %0d cycles after the ports reopened, CTRL %0d pulsed %s still busy",
                           open_accepts[i] - seen_ports_open, bist ? 2 : 1, place));
        end
        if (open_offered)
          start_offers++;
        if (start_position >= 0 && !status[STATUS_FLUSH_BUSY]) begin
          start_stores++;
          drained = u_ref.store_in_memory(int'(start_position));
          if (drained < 0)
            fail($sformatf("lead store %0d, taken as CTRL %0d pulsed %s started, not in memory once FLUSH_BUSY fell",
                           start_position, bist ? 2 : 1, place));
          else if (probe_on() && (fall_ref_cycle < 0 || drained >= fall_ref_cycle))
            fail($sformatf("lead store %0d, taken as CTRL %0d pulsed %s started, in memory %0d cycles after %s",
                           start_position, bist ? 2 : 1, place, drained - fall_ref_cycle, "FLUSH_BUSY fell"));
        end
      end
      $display("INFO  CTRL %0d pulse %s%s, STATUS %h before, %h, %h, %h at the end%s", bist ? 2 : 1, place,
               known ? $sformatf(" (%0d from the acted-on cycle)", request - acted) : "", prior, taken, swept, status,
               held ? (start_position >= 0 ? ", store taken at the start" : ", no store at the start") : "");
    end

    // The replay drains without a request, so that the status fields stay
    // for the next trial. A replay cut short by a request leaves a part
    // interval, which more stores complete.
    wait_ready(2000);
    wait_sent(4000);
    cycles(40);
    if (u_ref.lead_position() != u_ref.cut_point)
      for (int n = (u_ref.lead_position() - u_ref.cut_point) % 8; n < 8; n++)
        store(region + 29'(32 + n), random_data(), 8'hFF);
    wait_quiet(8000);
  endtask

  // Each target is a request pulse at an offset from an anchor: the
  // acted-on cycle, the sweep's first cycle, its middle or its last. The
  // write's launch is placed from the calibration and corrected from the
  // pulse seen, until it lands on the target. Without the probe each
  // target is tried once at an estimated place.
  typedef enum int {
    ACTED,
    FIRST,
    MIDDLE,
    LAST
  } anchor_t;

  anchor_t anchors[$];
  int      offsets[$];

  // The untried launch and trigger whose predicted pulse lands nearest
  // the target, the earlier the better. The write's pulse comes about 14
  // cycles after the aligning edge, which the first trial corrects.
  task automatic pick_launch(int target, output int launch, output int trigger);
    longint best;
    longint score;
    longint miss;
    int     base;
    base = int'((target + predict(rollback_at, 0, 1, 0) - predict(pulse_at, 0, 3, 14)) / 3);
    best = -1;
    for (int l = base - 2; l <= base + 8; l++)
      for (int t = 0; t <= 20; t++)
        if (l >= 0 && !tried.exists(1000 * l + t)) begin
          miss  = predict(pulse_at, l, 3, 14) - predict(rollback_at, t, 1, 0) - target;
          score = 100 * (miss < 0 ? -miss : miss) + t;
          if (best < 0 || score < best) begin
            best    = score;
            launch  = l;
            trigger = t;
          end
        end
  endtask

  task automatic case_sweep_requests(bit bist, bit watchdog, bit hold);
    logic [31:0] history;
    longint      acted;
    longint      request;
    int          target;
    int          launch;
    int          trigger;
    int          hits;
    int          tries;
    string       source;
    string       landed;
    string       drain;
    string       estimated;
    source = "a mismatch";
    if (watchdog)
      source = "a watchdog expiry";
    drain = "";
    if (hold)
      drain = ", older drain held";
    case_begin($sformatf("CTRL %0d pulsed around the rollback of %s and its sweep%s", bist ? 2 : 1, source, drain));
    pulse_rst_n();
    configure(8, 4096);
    quiet_axi();
    quiet_cores();
    status_history(29'h0210_0000 + 29'(256 * (2 * bist + watchdog)), history);
    if (watchdog)
      apb_write(ADDR_WATCHDOG, 64);

    // calibration with no write
    start_offers = 0;
    start_stores = 0;
    rollback_at.delete();
    pulse_at.delete();
    sweep_trial(bist, watchdog, hold, 0, 0, 0, acted, request);
    rollback_at[0] = acted - align_edge;
    estimated = "";
    if (probe_on()) begin
      sweep_first_at = int'(seen_sweep_first - acted);
      sweep_last_at  = int'(seen_sweep_last - acted);
    end else begin
      estimated      = " (estimated)";
      sweep_first_at = 10;
      sweep_last_at  = int'(seen_ports_open - acted) - 3;
    end
    $display("INFO  %s acted on %0d cycles after the aligning edge, sweep from %0d to %0d cycles after it%s",
             source, rollback_at[0], sweep_first_at, sweep_last_at, estimated);

    hits   = 0;
    landed = "";
    foreach (anchors[i]) begin
      case (anchors[i])
        ACTED:   target = offsets[i];
        FIRST:   target = sweep_first_at + offsets[i];
        MIDDLE:  target = (sweep_first_at + sweep_last_at) / 2 + offsets[i];
        default: target = sweep_last_at + offsets[i];
      endcase
      tries = 0;
      tried.delete();
      do begin
        pick_launch(target, launch, trigger);
        tried[1000 * launch + trigger] = 1;
        sweep_trial(bist, watchdog, hold, 1, launch, trigger, acted, request);
        tries++;
        rollback_at[trigger] = acted - align_edge;
        if (request >= 0)
          pulse_at[launch] = request - align_edge;
      end while (probe_on() && request - acted != target && tries < 8);
      if (probe_on() && request - acted == target) begin
        hits++;
        landed = {landed, $sformatf(" %0d", target)};
      end
    end
    if (probe_on())
      $display("INFO  request pulses landed at%s cycles from the acted-on cycle, %0d of %0d targets", landed, hits,
               anchors.size());
    $display("INFO  held starts with a lead store offered %0d, with one taken %0d", start_offers, start_stores);
    configure(8, 4096);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(!probe_on() || hits == anchors.size() && start_stores > 0);
  endtask

  // rst_n with lead stores waiting. The CTRL write is issued during the
  // index clear, waits at APB until the clear ends and is then taken.
  task automatic case_clear_request(bit bist);
    logic [31:0] first;
    logic [31:0] status;
    logic [28:0] region;
    longint      released;
    longint      released_edge;
    longint      accepts;
    longint      early;
    longint      start;
    int          position;
    bit          waited;
    case_begin($sformatf("CTRL %0d issued during the index clear after rst_n waits and is taken", bist ? 2 : 1));
    quiet_axi();
    quiet_cores();
    region = 29'h0230_0000 + 29'(64 * bist);
    #1.1 rst_n = 1'b0;
    cycles(8);
    for (int n = 0; n < 12; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    #1.3 rst_n = 1'b1;
    released      = cycle;
    released_edge = trial_edge;
    trial_arm();
    cycles(100);
    ports_held_max = 0;
    accepts = u_cores.lead_accepts;
    apb_write(ADDR_CTRL, bist ? 32'h2 : 32'h1);
    position = u_ref.flush_position;
    waited = cycle - released >= CLEAR_CYCLES;
    if (!waited)
      fail($sformatf("CTRL %0d issued 100 cycles after rst_n completed %0d cycles after it, within the clear",
                     bist ? 2 : 1, cycle - released));
    if (probe_on() && (seen_request < 0 || seen_request - released_edge < CLEAR_CYCLES))
      fail($sformatf("request pulse %0d cycles after rst_n, expected one after the clear",
                     seen_request - released_edge));
    apb_read(ADDR_STATUS, first);
    early = u_cores.lead_accepts - accepts;
    start = cycle;
    do begin
      cycles(bist ? 200 : 20);
      apb_read(ADDR_STATUS, status);
    end while ((status[STATUS_FLUSH_BUSY] || status[STATUS_BIST_BUSY]) && cycle - start < 12000);
    if (bist) begin
      if (!first[STATUS_BIST_BUSY] || status != 32'h31 || ports_held_max < BIST_CYCLES + CLEAR_CYCLES)
        fail($sformatf("STATUS %h, then %h, ports held %0d cycles, expected BIST to run and pass", first, status,
                       ports_held_max));
    end else begin
      if (status != 32'h1)
        fail($sformatf("STATUS %h after the flush, expected READY alone", status));
      if (u_ref.undrained_below(position) != 0)
        fail($sformatf("flush complete with %0d accepted stores not in memory", u_ref.undrained_below(position)));
    end
    $display("INFO  CTRL %0d completed %0d cycles after rst_n, pulse %0d cycles after it, STATUS %h then %h, %s %0d",
             bist ? 2 : 1, cycle - released, probe_on() ? seen_request - released_edge : -1, first, status,
             "lead stores accepted by the first read", early);
    wait_sent(4000);
    flush_clean(8000);
    check_memory();
    case_end(waited);
  endtask

  // The flush part of a BIST request meets a mismatch. The request ends
  // as a flush does, and BIST_BUSY falls with FLUSH_BUSY. STATUS is read
  // every few cycles, and the probe gives the edges of both falls.
  task automatic case_bist_mismatch();
    logic [31:0] status;
    longint      base;
    longint      start;
    int          reads;
    bit          rolled;
    case_begin("mismatch during the flush part of a BIST request");
    configure(64, 4096);
    quiet_axi();
    u_cores.slip = 60;
    base = u_cores.program_size();
    for (int n = 0; n < 24; n++)
      store(29'h0A40_0000 + 29'(n % 9), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 20;
    while (!u_cores.lead_done())
      @(posedge clk);
    trial_arm();
    ports_held_max = 0;
    start = cycle;
    apb_write(ADDR_CTRL, 32'h2);
    reads = 0;
    do begin
      cycles(4);
      apb_read(ADDR_STATUS, status);
      reads++;
      if (status[STATUS_BIST_BUSY] && !status[STATUS_FLUSH_BUSY])
        fail($sformatf("STATUS %h %0d cycles after CTRL 2, BIST_BUSY without FLUSH_BUSY before BIST began", status,
                       cycle - start));
    end while ((status[STATUS_FLUSH_BUSY] || status[STATUS_BIST_BUSY]) && cycle - start < 8000);
    rolled = status[STATUS_ROLLED_BACK];
    if (status != 32'h5 || ports_held_max >= BIST_CYCLES)
      fail($sformatf("STATUS %h, ports held %0d cycles after a mismatch in the flush part of CTRL 2, expected %h %s",
                     status, ports_held_max, 32'h5, "and no march"));

    // fall edges from the probe
    if (probe_on()) begin
      if (seen_rollback < 0 || seen_flush_fall < 0 || seen_bist_fall < 0 || seen_bist_rise != seen_flush_rise)
        fail($sformatf("CTRL 2: busy bits rose at %0d and %0d, core_rollback at %0d, busy bits fell at %0d and %0d",
                       seen_flush_rise, seen_bist_rise, seen_rollback, seen_flush_fall, seen_bist_fall));
      else if (seen_bist_fall != seen_flush_fall)
        fail($sformatf("BIST_BUSY fell %0d cycles after FLUSH_BUSY, CTRL 2 rolled back by a mismatch",
                       seen_bist_fall - seen_flush_fall));
    end
    $display("INFO  CTRL 2 rolled back: STATUS %h after %0d reads, busy bits fell %0d and %0d cycles after core_rollback",
             status, reads, probe_on() ? seen_flush_fall - seen_rollback : -1,
             probe_on() ? seen_bist_fall - seen_rollback : -1);
    flush_clean(8000);
    check_memory();
    quiet_cores();
    case_end(rolled && u_cores.rollbacks_seen > 0);
  endtask

  // ----------------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------------

  task automatic random_segment(int number);
    int          count;
    int          pool;
    logic [28:0] region;
    longint      base;
    int          intervals[6] = '{4, 8, 16, 33, 100, 256};

    configure(intervals[$urandom_range(5, 0)], 4096);
    u_cores.slip          = $urandom_range(60, 2);
    u_cores.lead_gap_pct  = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(60, 0);
    u_cores.chk_gap_pct   = $urandom_range(30, 0);
    u_cores.lookup_mode   = 1;
    u_cores.lookup_pct    = $urandom_range(90, 10);
    pool = $urandom_range(1, 0) ? $urandom_range(12, 2) : $urandom_range(600, 16);
    u_cores.lookup_span   = pool < 64 ? pool : 64;
    region = 29'($urandom) & 29'h1FFF_F000;
    u_cores.lookup_region = region;
    u_axi.aw_stall_pct = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(60, 0);
    u_axi.w_stall_pct  = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(60, 0);
    u_axi.b_delay_max  = $urandom_range(20, 0);
    count = $urandom_range(400, 60);
    base = u_cores.program_size();
    for (int n = 0; n < count; n++) begin
      logic [7:0] strb;
      case ($urandom_range(3, 0))
        0:       strb = 8'hFF;
        1:       strb = 8'(1 << $urandom_range(7, 0));
        default: strb = 8'($urandom_range(255, 1));
      endcase
      store(region + 29'($urandom_range(pool - 1, 0)), random_data(), strb);
    end
    if ($urandom_range(3, 0) == 0)
      u_cores.corrupt_index = base + $urandom_range(count - 1, 0);
    $display("INFO  segment %0d: %0d stores over %0d dwords, slip %0d", number, count, pool, u_cores.slip);
    if ($urandom_range(1, 0)) begin
      wait_sent(40000);
      flush_clean(40000);
    end else begin
      cycles($urandom_range(3 * count, count));
      flush_clean(40000);
    end
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  int merge_gaps[8]  = '{1, 1, 1, 2, 3, 4, 2, 6};
  int merge_slips[8] = '{2, 6, 12, 2, 2, 4, 12, 6};

  task automatic run_directed();
    case_registers();
    case_merges();
    case_dr1();
    case_merge_buffer();
    case_dr2();
    case_dr4();
    case_zero_strobe();
    case_staging_flush();
    case_restart();
    case_flush_mismatch("5.4 mismatch during a flush", 0);
    case_full_half();
    case_full_set();
    foreach (merge_gaps[g])
      case_merge_next_interval(merge_gaps[g], merge_slips[g]);
    for (int variant = 0; variant < 4; variant++)
      case_merge_lost(variant[1], variant[0]);
    case_free_after_b();
  endtask

  task automatic run_random();
    case_begin($sformatf("random traffic, seed %0d", seed));
    for (int n = 0; n < 12; n++)
      random_segment(n);
    check_memory();
    read_counts();
    case_end(u_cores.commits_seen > 20);
  endtask

  int watchdog_values[3] = '{2, 3, 4};

  task automatic run_rollback();
    case_rollback_draining();
    case_flush_mismatch("mismatch during a flush, older drain slow", 70);
    case_watchdog_checker();
    case_watchdog_lead();
    case_watchdog_off();
    case_rollback_placing("rollbacks while the next interval is being placed", 60, 16);
    case_full_half_rollback();
    case_latest_cut();
    case_watchdog_sweep();
    foreach (watchdog_values[w])
      case_watchdog_order(watchdog_values[w]);
    anchors = {ACTED, ACTED, ACTED, ACTED, FIRST, FIRST, MIDDLE, LAST, LAST, LAST};
    offsets = {-2, -1, 0, 1, -1, 0, 0, 0, 1, 2};
    case_sweep_requests(0, 0, 1);
    anchors = {ACTED, ACTED, ACTED, FIRST, MIDDLE, LAST, LAST};
    offsets = {-1, 0, 1, 0, 0, 0, 1};
    case_sweep_requests(0, 1, 1);
    case_bist_mismatch();
    read_counts();
  endtask

  // A mismatch in the cycle that frees the other half must roll back only
  // the compared interval, not the replayed one as well
  task automatic run_rollback_race();
    case_rollback_placing("mismatches while the lead waits for a half", 40, 32);
    read_counts();
  endtask

  task automatic run_reset_clk();
    logic [31:0] value;
    longint      commits;
    longint      accepted;
    longint      released;
    longint      first_store;
    case_begin("rst_n alone in mid-traffic, access right after");
    configure(16, 4096);
    u_cores.slip        = 5;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 50;
    u_cores.lookup_span = 16;
    u_axi.aw_stall_pct  = 30;
    u_axi.w_stall_pct   = 30;
    u_axi.b_delay_max   = 6;
    for (int n = 0; n < 600; n++)
      store(29'h1100_0000 + 29'($urandom_range(50, 0)), random_data(), 8'($urandom_range(255, 1)));
    cycles(700);
    commits = u_cores.commits_seen;
    #2.9 rst_n = 1'b0;
    fork
      begin
        apb_read(ADDR_ID, value);
        if (u_apb.last_wait > 3)
          fail($sformatf("ID read during rst_n waited %0d pclk cycles", u_apb.last_wait));
        if (value != ID_VALUE)
          fail($sformatf("ID read during rst_n reads %h, expected %h", value, ID_VALUE));
        apb_read(ADDR_STATUS, value);
      end
      begin
        cycles(12);
        #1.7 rst_n = 1'b1;
        released = cycle;
      end
    join
    if ((cycle - released) < 512)
      fail($sformatf("STATUS read completed %0d cycles after rst_n release, before the index clear ended",
                     cycle - released));
    accepted = u_cores.lead_accepts;
    while (u_cores.lead_accepts == accepted)
      @(posedge clk);
    first_store = cycle;
    $display("INFO  first store %0d cycles after rst_n release", first_store - released);
    read_counts();
    apb_read(ADDR_INTERVAL, value);
    configure(16, 4096);
    cycles(2000);
    quiet_axi();
    flush_clean(20000);
    check_memory();
    quiet_cores();
    case_end(commits > 0 && u_axi.writes > 0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    longint      commits;
    int          low_pready;
    case_begin("presetn alone in mid-traffic, access right after");
    configure(24, 4096);
    u_cores.slip        = 5;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 40;
    u_cores.lookup_span = 16;
    u_axi.aw_stall_pct  = 20;
    for (int n = 0; n < 900; n++)
      store(29'h1200_0000 + 29'($urandom_range(80, 0)), random_data(), 8'($urandom_range(255, 1)));
    cycles(300);
    u_apb.start_read(ADDR_COMMITS);
    @(posedge pclk);
    #1.1 presetn = 1'b0;
    u_apb.abandon();
    commits = u_cores.commits_seen;
    low_pready = 0;
    u_apb.start_read(ADDR_STATUS);
    repeat (30) begin
      @(posedge pclk);
      if (apb_pready)
        fail("apb_pready high while presetn is asserted");
      low_pready++;
    end
    u_apb.abandon();
    @(posedge pclk);
    #1.9 presetn = 1'b1;
    apb_read(ADDR_INTERVAL, value);
    if (value != 24)
      fail($sformatf("INTERVAL after presetn reads %0d, expected 24", value));
    apb_read(ADDR_ID, value);
    if (u_cores.commits_seen == commits)
      fail("no interval committed while presetn was asserted");
    read_counts();
    wait_sent(20000);
    quiet_axi();
    flush_clean(20000);
    check_memory();
    read_counts();
    quiet_cores();
    case_end(low_pready == 30);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint      chk_before;
    longint      start;
    int          position;
    logic [28:0] region;
    bit          done;
    case_begin("5.5 BIST with an open interval and the checker owing");
    configure(256, 8192);
    u_cores.slip        = 80;
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 30;
    u_cores.lookup_span = 32;
    u_axi.aw_stall_pct  = 40;
    region = 29'h1300_0000;
    for (int n = 0; n < 120; n++)
      store(region + 29'($urandom_range(60, 0)), random_data(), 8'($urandom_range(255, 1)));
    while (!u_cores.lead_done())
      @(posedge clk);
    u_cores.lookup_mode = 0;
    for (int n = 0; n < 40; n++)
      store(region + 29'(100 + n), random_data(), 8'hFF);
    cycles(10);
    chk_before = u_cores.chk_accepts;
    start = cycle;
    ports_held_max = 0;
    apb_write(ADDR_CTRL, 32'h2);
    position = u_ref.flush_position;
    done = 0;
    while (!done && cycle - start < 60000) begin
      cycles(50);
      apb_read(ADDR_STATUS, status);
      done = status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY];
    end
    $display("INFO  BIST finished after %0d cycles, STATUS %h, checker stores after the request %0d",
             cycle - start, status, u_cores.chk_accepts - chk_before);
    if (!done)
      fail("BIST did not finish");
    if (!status[STATUS_BIST_PASS] || status[27:16] != 0)
      fail($sformatf("BIST result STATUS %h, expected pass with no failing macro", status));
    if (status[STATUS_ROLLED_BACK])
      fail("BIST request rolled back with equal streams");

    // The march makes 5,120 operations at one a cycle, and the index clear
    // behind it takes 512 cycles, so the ports cannot reopen any sooner.
    $display("INFO  every core port held not ready for %0d cycles", ports_held_max);
    if (ports_held_max < BIST_CYCLES + CLEAR_CYCLES)
      fail($sformatf("core ports held for %0d cycles by BIST and the clear, the march and clear take %0d",
                     ports_held_max, BIST_CYCLES + CLEAR_CYCLES));
    if (ports_held_max > BIST_CYCLES + CLEAR_CYCLES + BIST_SLACK)
      fail($sformatf("core ports held for %0d cycles by BIST and the clear, expected about %0d",
                     ports_held_max, BIST_CYCLES + CLEAR_CYCLES));
    if (u_ref.undrained_below(position) != 0)
      fail($sformatf("%0d accepted stores not in memory after the BIST flush", u_ref.undrained_below(position)));
    check_memory();
    case_end(done && u_cores.chk_accepts > chk_before);

    case_begin("after BIST the block is empty and serves again");
    wait_ready(4000);
    for (int n = 0; n < 60; n++)
      u_cores.lookup(region + 29'($urandom_range(60, 0)));
    wait_lookups(2000);
    for (int n = 0; n < 80; n++)
      store(region + 29'($urandom_range(60, 0)), random_data(), 8'($urandom_range(255, 1)));
    wait_sent(8000);
    flush_clean(8000);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(1);

    case_watchdog_bist(0);
    anchors = {ACTED, ACTED, ACTED, FIRST, MIDDLE, LAST, LAST};
    offsets = {-1, 0, 1, 0, 0, 0, 1};
    case_sweep_requests(1, 0, 0);
    anchors = {ACTED, MIDDLE, LAST};
    offsets = {0, 0, 1};
    case_sweep_requests(1, 1, 0);
    case_clear_request(0);
    case_clear_request(1);

    case_bist_stuck_bits();
  endtask

  // The checker runs ahead of the halted lead from the request on
  task automatic run_watchdog_hold();
    case_watchdog_bist(0);
    case_watchdog_bist(1);
  endtask

  // ----------------------------------------------------------------------
  // Fatal stop cases
  // ----------------------------------------------------------------------

  task automatic pulse_rst_n();
    #1.1 rst_n = 1'b0;
    cycles(8);
    #1.3 rst_n = 1'b1;
    wait_ready(2000);
  endtask

  task automatic wait_quiet(int limit);
    for (int waited = 0; waited < limit && !(u_cores.all_sent() && u_ref.quiet()); waited++)
      @(posedge clk);
    if (!(u_cores.all_sent() && u_ref.quiet()))
      fail($sformatf("block not quiet after %0d cycles", limit));
  endtask

  task automatic wait_fatal(int limit, output logic [31:0] status);
    longint start;
    start = cycle;
    do begin
      cycles(20);
      apb_read(ADDR_STATUS, status);
    end while (status[9:8] == 0 && cycle - start < limit);
  endtask

  task automatic wait_bist(int limit, output logic [31:0] status);
    longint start;
    start = cycle;
    do begin
      cycles(200);
      apb_read(ADDR_STATUS, status);
    end while (!(status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) && cycle - start < limit);
  endtask

  // STATUS with BIST_DONE and BIST_PASS from a clean BIST, then
  // FLUSH_ROLLED_BACK from a flush whose last interval mismatches. The
  // replayed interval drains without a request, so both stay set.
  task automatic status_history(logic [28:0] region, output logic [31:0] status);
    logic [31:0] value;
    longint      base;
    apb_write(ADDR_CTRL, 32'h2);
    wait_bist(20000, value);
    if (!value[STATUS_BIST_DONE] || !value[STATUS_BIST_PASS])
      fail($sformatf("STATUS %h after BIST, expected BIST_DONE and BIST_PASS", value));
    wait_ready(2000);
    u_cores.slip = 60;
    base = u_cores.program_size();
    for (int n = 0; n < 24; n++)
      store(region + 29'(n % 9), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 20;
    while (!u_cores.lead_done())
      @(posedge clk);
    flush(8000, value);
    if (!value[STATUS_ROLLED_BACK])
      fail("flush with a mismatch in its interval did not end with FLUSH_ROLLED_BACK");
    wait_quiet(8000);
    u_cores.slip = 4;
    apb_read(ADDR_STATUS, status);
  endtask

  // Eight stores make one interval at INTERVAL 8. Its third write gets
  // the error response, or its first entry carries a double-bit error.
  task automatic fatal_stop(bit uncorrectable, logic [1:0] response, logic [28:0] region,
                            output logic [31:0] status);
    if (uncorrectable)
      apb_write(ADDR_INJECT, 32'h0001_0000 | 32'h80 | 32'd3 | (32'h80 | 32'd40) << 8);
    else begin
      u_axi.error_resp  = response;
      u_axi.error_write = u_axi.writes + 2;
    end
    for (int n = 0; n < 8; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(2000);
    wait_fatal(4000, status);
    u_axi.error_write = -1;
    u_axi.error_resp  = 2'd2;
    if (status[9:8] != (uncorrectable ? 2'd1 : 2'd2))
      fail($sformatf("STATUS.FATAL is %0d after %s", status[9:8],
                     uncorrectable ? "the drain met a double-bit error" : "an AXI error response"));
  endtask

  // A CTRL write after the stop takes no request. STATUS reads as before
  // it, and the lead port stays open for the stores that fit the open half.
  task automatic case_fatal_refusal(bit uncorrectable, logic [1:0] request, logic [1:0] response);
    logic [31:0] prior;
    logic [31:0] later;
    logic [31:0] history;
    logic [28:0] region;
    longint      accepts;
    string cause;
    cause = uncorrectable ? "an uncorrectable entry" : (response == 2'd3 ? "DECERR" : "SLVERR");
    case_begin($sformatf("CTRL %0d after a fatal stop by %s takes no request", request, cause));
    pulse_rst_n();
    configure(8, 4096);
    quiet_axi();
    quiet_cores();
    region = 29'h1A00_0000 + 29'(64 * (4 * uncorrectable + request));
    status_history(region, history);
    fatal_stop(uncorrectable, response, region + 29'd16, prior);

    // past the model's uncertainty about the cycle of the stop
    cycles(100);
    apb_read(ADDR_STATUS, prior);
    if ((prior & 32'h0FFF_FCFF) != (history & 32'h0FFF_FCFF))
      fail($sformatf("STATUS %h after the stop, %h before it", prior, history));
    apb_write(ADDR_CTRL, {30'd0, request});
    cycles(40);
    apb_read(ADDR_STATUS, later);
    if (later != prior)
      fail($sformatf("STATUS %h after CTRL %0d with FATAL %0d, %h before the write", later, request,
                     prior[9:8], prior));

    accepts = u_cores.lead_accepts;
    for (int n = 0; n < 4; n++)
      store(region + 29'(32 + n), random_data(), 8'hFF);
    wait_lead_accepts(accepts + 4, 400);
    apb_read(ADDR_STATUS, later);
    if (later != prior)
      fail($sformatf("STATUS %h with stores after the refused CTRL %0d, %h before the write", later, request,
                     prior));
    case_end(prior[9:8] != 0 && prior[STATUS_ROLLED_BACK] && prior[STATUS_BIST_DONE]
             && prior[STATUS_BIST_PASS]);
  endtask

  // The error response is released a set number of clk cycles before or
  // after the setup phase of a CTRL write. An early stop refuses the write
  // and a late one lets it be taken. STATUS must show one outcome or the
  // other, never a part of each.
  task automatic case_fatal_sweep();
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] taken_status;
    int          request;
    int          taken;
    int          refused;
    case_begin("CTRL writes swept across an AXI error stop");
    taken   = 0;
    refused = 0;
    for (int offset = -30; offset <= 12; offset += 3) begin
      pulse_rst_n();
      configure(8, 4096);
      quiet_axi();
      quiet_cores();
      u_axi.hold_off    = 1;
      u_axi.error_write = 0;
      for (int n = 0; n < 8; n++)
        store(29'h1D00_0000 + 29'(16 * (offset + 30) + n), random_data(), 8'hFF);
      wait_sent(2000);
      cycles(30);
      request = 1 + (offset + 30) / 3 % 3;
      taken_status = request == 1 ? 32'h203 : 32'h20B;
      fork
        begin
          if (offset < 0)
            cycles(-offset);
          apb_write(ADDR_CTRL, request);
        end
        begin
          if (offset > 0) begin
            @(posedge apb_psel);
            cycles(offset);
          end
          u_axi.hold_off = 0;
        end
      join
      cycles(40);
      apb_read(ADDR_STATUS, status);
      if (status == 32'h201)
        refused++;
      else if (status == taken_status)
        taken++;
      else
        fail($sformatf("STATUS %h after CTRL %0d met the stop %0d cycles from its setup, expected %h or %h",
                       status, request, offset, 32'h201, taken_status));
      cycles(300);
      apb_read(ADDR_STATUS, later);
      if (later != status)
        fail($sformatf("STATUS %h 300 cycles after CTRL %0d met the stop, %h before", later, request, status));
    end
    u_axi.error_write = -1;
    $display("INFO  CTRL writes across the stop: %0d taken, %0d refused", taken, refused);
    pulse_rst_n();
    check_memory();
    case_end(taken > 0 && refused > 0);
  endtask

  // A flush taken while the fabric holds off stays busy across the stop
  task automatic case_fatal_busy_flush();
    logic [31:0] history;
    logic [31:0] requested;
    logic [31:0] prior;
    logic [31:0] later;
    logic [28:0] region;
    bit          busy;
    case_begin("flush taken before an AXI error stop stays busy until rst_n");
    pulse_rst_n();
    configure(8, 4096);
    quiet_axi();
    quiet_cores();
    region = 29'h1B00_0000;
    status_history(region, history);
    u_axi.hold_off    = 1;
    u_axi.error_write = u_axi.writes + 1;
    for (int n = 0; n < 8; n++)
      store(region + 29'(16 + n), random_data(), 8'hFF);
    wait_sent(2000);
    cycles(40);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, requested);
    // the request clears FLUSH_ROLLED_BACK and keeps the BIST result
    if (requested != (history & ~32'h4 | 32'h2))
      fail($sformatf("STATUS %h after a flush request with the fabric held, %h before it, expected %h", requested,
                     history, history & ~32'h4 | 32'h2));
    u_axi.hold_off = 0;
    wait_fatal(4000, prior);
    u_axi.error_write = -1;
    if (prior[9:8] != 2'd2)
      fail($sformatf("STATUS.FATAL is %0d after an SLVERR response", prior[9:8]));

    // busy through a long wait, and a CTRL write of each kind changes nothing
    busy = prior[STATUS_FLUSH_BUSY];
    for (int n = 0; n < 4; n++) begin
      cycles(500);
      apb_read(ADDR_STATUS, later);
      busy &= later[STATUS_FLUSH_BUSY];
      if (later != prior)
        fail($sformatf("STATUS %h %0d cycles after the stop, %h at it", later, 500 * (n + 1), prior));
    end
    for (int request = 1; request <= 3; request++) begin
      apb_write(ADDR_CTRL, 32'(request));
      cycles(40);
      apb_read(ADDR_STATUS, later);
      if (later != prior)
        fail($sformatf("STATUS %h after CTRL %0d with a flush busy and FATAL 2, %h before the write", later,
                       request, prior));
    end
    if (!busy)
      fail("flush taken before the stop no longer busy before rst_n");

    pulse_rst_n();
    apb_read(ADDR_STATUS, later);
    if (later != 32'h1)
      fail($sformatf("STATUS %h after rst_n, expected READY alone", later));
    check_memory();
    case_end(history[STATUS_ROLLED_BACK] && history[STATUS_BIST_DONE] && requested[STATUS_FLUSH_BUSY]
             && prior[9:8] == 2'd2);
  endtask

  // rst_n while stores and lookups flow into the open half after a stop.
  // Both are offered on the first cycle after the release, as is a STATUS
  // read, and the ports stay shut through the index clear.
  task automatic case_fatal_reset();
    logic [31:0] value;
    logic [28:0] region;
    longint      accepts;
    longint      lookups;
    longint      released;
    longint      read_done;
    longint      first_store;
    longint      first_lookup;
    longint      after_stop;
    int          position;
    bit          offered;
    bit          taken;
    bit          done;
    case_begin("rst_n in mid-traffic after a fatal stop, accesses on the first cycle after it");
    pulse_rst_n();
    configure(8, 4096);
    quiet_axi();
    quiet_cores();
    region = 29'h1C00_0000;
    u_axi.error_write = 1;
    for (int n = 0; n < 8; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(2000);

    // the next interval opens with 512, so the open half keeps taking stores
    apb_write(ADDR_INTERVAL, 512);
    wait_fatal(4000, value);
    u_axi.error_write = -1;
    if (value[9:8] != 2'd2)
      fail($sformatf("STATUS.FATAL is %0d after an SLVERR response", value[9:8]));
    u_cores.slip          = 8;
    u_cores.lookup_mode   = 1;
    u_cores.lookup_pct    = 100;
    u_cores.lookup_span   = 32;
    u_cores.lookup_region = region;
    accepts = u_cores.lead_accepts;
    for (int n = 0; n < 600; n++)
      store(region + 29'(16 + n % 300), random_data(), 8'($urandom_range(255, 1)));
    cycles(300);
    after_stop = u_cores.lead_accepts - accepts;

    #2.9 rst_n = 1'b0;
    cycles(12);
    #1.7 rst_n = 1'b1;
    released = cycle;
    accepts  = u_cores.lead_accepts;
    lookups  = u_cores.lookup_accepts;
    first_store  = -1;
    first_lookup = -1;
    fork
      begin
        apb_read(ADDR_STATUS, value);
        read_done = cycle;
      end
      begin
        @(posedge clk);
        offered = core_lead_valid && core_lkup_valid;
        while ((first_store < 0 || first_lookup < 0) && cycle - released < 4000) begin
          if (first_store < 0 && u_cores.lead_accepts != accepts)
            first_store = cycle;
          if (first_lookup < 0 && u_cores.lookup_accepts != lookups)
            first_lookup = cycle;
          @(posedge clk);
        end
      end
    join
    $display("INFO  %0d stores after the stop, STATUS read %0d cycles, first store %0d, first lookup %0d after rst_n",
             after_stop, read_done - released, first_store - released, first_lookup - released);
    if (!offered)
      fail("no store or no lookup offered on the first cycle after rst_n");
    if (read_done - released < CLEAR_CYCLES)
      fail($sformatf("STATUS read completed %0d cycles after rst_n release, before the index clear ended",
                     read_done - released));
    if (first_store < 0 || first_lookup < 0)
      fail("no store or no lookup accepted within 4000 cycles of rst_n release");
    else if (first_store - released < CLEAR_CYCLES || first_lookup - released < CLEAR_CYCLES)
      fail($sformatf("store accepted %0d and lookup %0d cycles after rst_n release, within the index clear",
                     first_store - released, first_lookup - released));
    if (value != 32'h1)
      fail($sformatf("STATUS %h after rst_n following a fatal stop, expected READY alone", value));

    // a flush after the clear is taken while the fabric holds off, then completes
    configure(16, 4096);
    u_cores.lookup_pct = 30;
    wait_lead_accepts(accepts + 20, 2000);
    u_axi.hold_off = 1;
    apb_write(ADDR_CTRL, 32'h1);
    position = u_ref.flush_position;
    apb_read(ADDR_STATUS, value);
    taken = value[STATUS_FLUSH_BUSY];
    if (!taken)
      fail($sformatf("STATUS %h, the first flush request after rst_n was not taken", value));
    u_axi.hold_off = 0;
    for (int waited = 0; waited < 8000 && value[STATUS_FLUSH_BUSY]; waited += 20) begin
      cycles(20);
      apb_read(ADDR_STATUS, value);
    end
    done = !value[STATUS_FLUSH_BUSY];
    if (!done || value[STATUS_ROLLED_BACK] || value[9:8] != 0)
      fail($sformatf("STATUS %h, the flush after rst_n did not complete cleanly", value));
    if (u_ref.undrained_below(position) != 0)
      fail($sformatf("flush complete with %0d accepted stores not in memory", u_ref.undrained_below(position)));
    u_cores.lookup_mode = 0;
    flush_clean(20000);
    check_memory();
    quiet_cores();
    case_end(offered && after_stop > 0 && taken && done);
  endtask

  // AXI writes presented more than two edges after the first error
  // response since rst_n, a write already waiting for its ready aside
  longint error_cycle;
  int     late_writes;
  bit     aw_waiting;
  bit     w_waiting;

  always @(posedge clk)
    if (!rst_n) begin
      error_cycle = -1;
      aw_waiting  = 0;
      w_waiting   = 0;
    end else begin
      if (error_cycle >= 0 && cycle > error_cycle + 2
          && (m_axi_awvalid && !aw_waiting || m_axi_wvalid && !w_waiting))
        late_writes++;
      if (error_cycle < 0 && m_axi_bvalid && m_axi_bready && m_axi_bresp[1])
        error_cycle = cycle;
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      w_waiting  = m_axi_wvalid && !m_axi_wready;
    end

  task automatic lookup_one(logic [28:0] dword, output logic [63:0] data, output logic [7:0] mask,
                            output logic err);
    int known;
    known = rsp_addr.size();
    u_cores.lookup(dword);
    for (int waited = 0; waited < 200 && rsp_addr.size() == known; waited++)
      @(posedge clk);
    if (rsp_addr.size() == known || rsp_addr[known] != dword) begin
      fail($sformatf("lookup of dword %h not answered", dword));
      data = '0;
      mask = '0;
      err  = 1'b1;
    end else begin
      data = rsp_data[known];
      mask = rsp_mask[known];
      err  = rsp_err[known];
    end
  endtask

  task automatic wait_responses(int limit);
    for (int waited = 0; waited < limit && (u_axi.outstanding() != 0 || m_axi_awvalid || m_axi_wvalid);
         waited++)
      @(posedge clk);
    if (u_axi.outstanding() != 0 || m_axi_awvalid || m_axi_wvalid)
      fail($sformatf("%0d writes still outstanding %0d cycles after the stop", u_axi.outstanding(), limit));
  endtask

  // A full half drains into a held fabric while a flush waits for it, the
  // other half open and empty. The error answers the write from_end places
  // before the end of the half. With responses held back, eight writes are
  // in flight when it returns, so entries can be left unsent.
  task automatic case_fatal_half_end(int from_end, int response_delay);
    logic [63:0] data [HALF_ENTRIES];
    logic [31:0] requested;
    logic [31:0] stopped;
    logic [31:0] later;
    logic [63:0] found_data;
    logic [7:0]  found_mask;
    logic        found_err;
    logic [28:0] region;
    logic [28:0] failing;
    longint      commits;
    longint      issued;
    longint      drained;
    bit          busy;
    case_begin($sformatf("flush busy over a full half, SLVERR on its write %0d from the end", from_end));
    pulse_rst_n();
    configure(HALF_ENTRIES, 4096);
    quiet_axi();
    quiet_cores();
    region  = 29'h1E00_0000 + 29'(from_end << 12);
    failing = region + 29'(HALF_ENTRIES - from_end);
    u_axi.hold_off = 1;
    commits = u_cores.commits_seen;
    for (int n = 0; n < HALF_ENTRIES; n++) begin
      data[n] = random_data();
      store(region + 29'(n), data[n], 8'hFF);
    end
    wait_sent(6000);
    for (int waited = 0; waited < 2000 && u_cores.commits_seen == commits; waited++)
      @(posedge clk);
    cycles(40);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, requested);
    if (requested != 32'h3)
      fail($sformatf("STATUS %h after a flush request over a held drain, expected %h", requested, 32'h3));

    // the stop
    late_writes = 0;
    u_axi.b_delay_fixed = response_delay;
    u_axi.error_write   = HALF_ENTRIES - from_end;
    u_axi.hold_off      = 0;
    wait_fatal(8000, stopped);
    u_axi.error_write = -1;
    if (stopped != 32'h203)
      fail($sformatf("STATUS %h after an SLVERR response with a flush busy, expected %h", stopped, 32'h203));
    wait_responses(2000);
    drained = cycle;
    issued  = u_axi.writes;
    $display("INFO  error response at cycle %0d, %0d of %0d writes issued, all answered by cycle %0d",
             error_cycle, issued, HALF_ENTRIES, drained);

    // still busy long after the last response, with nothing more on AXI
    busy = 1;
    for (int n = 1; n <= 8; n++) begin
      cycles(500);
      apb_read(ADDR_STATUS, later);
      busy &= later[STATUS_FLUSH_BUSY];
      if (later != 32'h203)
        fail($sformatf("STATUS %h %0d cycles after the last write response, expected %h", later,
                       cycle - drained, 32'h203));
    end
    if (!busy)
      fail("flush taken before the stop not busy until rst_n");
    if (late_writes != 0 || u_axi.writes != issued)
      fail($sformatf("%0d AXI writes presented after the error response, %0d accepted after the last response",
                     late_writes, u_axi.writes - issued));

    // the failing entry is still in the index
    lookup_one(failing, found_data, found_mask, found_err);
    if (found_err || found_mask != 8'hFF || found_data != data[HALF_ENTRIES - from_end])
      fail($sformatf("lookup of the failing entry %h returns data %h mask %h err %0b, expected data %h",
                     failing, found_data, found_mask, found_err, data[HALF_ENTRIES - from_end]));
    for (int n = issued; n < HALF_ENTRIES; n++)
      u_cores.lookup(region + 29'(n));
    wait_lookups(4 * HALF_ENTRIES);

    pulse_rst_n();
    apb_read(ADDR_STATUS, later);
    if (later != 32'h1)
      fail($sformatf("STATUS %h after rst_n, expected READY alone", later));
    quiet_axi();
    check_memory();
    case_end(requested[STATUS_FLUSH_BUSY] && stopped[9:8] == 2'd2
             && issued > HALF_ENTRIES - from_end);
  endtask

  // Interval A drains into a held fabric. Interval B is placed with the
  // checker halted at its first store and a flush is taken. The error
  // answers A's fourth write, then the checker sends B with one store
  // changed. The stopped drain of A never finishes, so the request stays
  // busy and the lead port stays shut until rst_n.
  task automatic case_fatal_flush_rollback();
    logic [31:0] requested;
    logic [31:0] stopped;
    logic [31:0] later;
    logic [28:0] region;
    longint      commits;
    longint      rollbacks;
    longint      base;
    longint      rolled;
    longint      lead_open;
    longint      first_open;
    longint      reads [$];
    logic [31:0] values [$];
    bit          watching;
    case_begin("flush busy at an AXI error stop, then a mismatch of its interval");
    pulse_rst_n();

    // The checker is halted on purpose, so the watchdog is off
    configure(16, 0);
    quiet_axi();
    quiet_cores();
    region = 29'h1F00_0000;
    u_axi.hold_off = 1;
    commits = u_cores.commits_seen;
    for (int n = 0; n < 16; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(2000);
    for (int waited = 0; waited < 2000 && u_cores.commits_seen == commits; waited++)
      @(posedge clk);
    base = u_cores.program_size();
    u_cores.chk_halt      = base;
    u_cores.corrupt_index = base + 6;
    for (int n = 0; n < 10; n++)
      store(region + 29'(32 + n), random_data(), 8'hFF);
    while (!u_cores.lead_done())
      @(posedge clk);
    cycles(20);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, requested);
    if (requested != 32'h3)
      fail($sformatf("STATUS %h after a flush request over a held drain, expected %h", requested, 32'h3));

    u_axi.error_write = 3;
    u_axi.hold_off    = 0;
    wait_fatal(4000, stopped);
    u_axi.error_write = -1;
    if (stopped != 32'h203)
      fail($sformatf("STATUS %h after an SLVERR response with a flush busy, expected %h", stopped, 32'h203));

    // the mismatch
    rollbacks = u_cores.rollbacks_seen;
    u_cores.chk_halt = -1;
    wait_rollback(rollbacks, 4000);
    rolled = cycle;
    if (u_cores.rollbacks_seen == rollbacks)
      fail("no rollback after the checker sent the changed store");

    lead_open  = 0;
    first_open = -1;
    watching   = 1;
    fork
      while (watching) begin
        @(posedge clk);
        if (core_lead_ready) begin
          lead_open++;
          if (first_open < 0)
            first_open = cycle - rolled;
        end
      end
      begin
        apb_read(ADDR_STATUS, later);
        reads.push_back(cycle - rolled);
        values.push_back(later);
        for (int n = 1; n <= 8; n++) begin
          cycles(500);
          apb_read(ADDR_STATUS, later);
          reads.push_back(cycle - rolled);
          values.push_back(later);
        end
        watching = 0;
      end
    join
    foreach (values[i]) begin
      $display("INFO  STATUS %h %0d cycles after core_rollback", values[i], reads[i]);
      if (values[i] != 32'h207)
        fail($sformatf("STATUS %h %0d cycles after a mismatch during a flush that was busy at the stop, expected %h",
                       values[i], reads[i], 32'h207));
    end
    $display("INFO  error response at cycle %0d, core_rollback at %0d, lead port ready in %0d cycles from %0d on",
             error_cycle, rolled, lead_open, first_open);
    if (lead_open != 0)
      fail($sformatf("lead port released %0d cycles after core_rollback with the drain stopped", first_open));
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", 1);

    pulse_rst_n();
    apb_read(ADDR_STATUS, later);
    if (later != 32'h1)
      fail($sformatf("STATUS %h after rst_n, expected READY alone", later));
    flush_clean(8000);
    check_memory();
    case_end(requested[STATUS_FLUSH_BUSY] && stopped[9:8] == 2'd2 && u_cores.rollbacks_seen == rollbacks + 1);
  endtask

  // Interval A commits into a held fabric and B mismatches. The CTRL write
  // pulses in B's sweep, then the fabric answers A's third write with
  // SLVERR, also within the sweep. The request starts after the sweep and
  // never completes, because the stopped drain keeps A's half.
  task automatic case_fatal_held_request(bit bist);
    logic [31:0] history;
    logic [31:0] requested;
    logic [31:0] expected;
    logic [31:0] stopped;
    logic [31:0] later;
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    longint      watched;
    bit          busy;
    bit          in_sweep;
    case_begin($sformatf("CTRL %0d held over a sweep in which SLVERR stops the drain", bist ? 2 : 1));
    pulse_rst_n();
    configure(8, 4096);
    quiet_axi();
    quiet_cores();
    region = 29'h1F40_0000 + 29'(256 * bist);
    status_history(region, history);

    // A drains into the held fabric, B waits for its changed last store
    u_axi.hold_off = 1;
    base = u_cores.program_size();
    for (int n = 0; n < 16; n++)
      store(region + 29'(32 + n), random_data(), 8'hFF);
    u_cores.chk_halt      = base + 15;
    u_cores.corrupt_index = base + 15;
    for (int waited = 0; waited < 2000 && u_cores.chk_index() < base + 15; waited++)
      @(posedge clk);
    cycles(40);

    // the request and the error inside the sweep
    rollbacks = u_cores.rollbacks_seen;
    trial_arm();
    u_cores.chk_halt = -1;
    wait_rollback(rollbacks, 2000);
    cycles(40);
    apb_write(ADDR_CTRL, bist ? 32'h2 : 32'h1);
    apb_read(ADDR_STATUS, requested);
    u_axi.error_write = u_axi.writes + 2;
    u_axi.hold_off    = 0;
    wait_fatal(2000, stopped);
    u_axi.error_write = -1;
    for (int waited = 0; waited < 2000 && seen_ports_open < 0; waited++)
      @(posedge clk);

    expected = bist ? 32'h20B : (history & ~32'h4 | 32'h202);
    if (requested != (expected & ~32'h200))
      fail($sformatf("STATUS %h after CTRL %0d in the sweep, %h before it, expected %h", requested, bist ? 2 : 1,
                     history, expected & ~32'h200));
    if (stopped != expected)
      fail($sformatf("STATUS %h after SLVERR with CTRL %0d held, expected %h", stopped, bist ? 2 : 1, expected));
    if (probe_on())
      in_sweep = seen_request >= seen_sweep_first && seen_request <= seen_sweep_last && seen_error >= 0
               && seen_error < seen_sweep_last;
    else
      in_sweep = seen_error >= 0 && seen_error + 1 < seen_ports_open;
    if (!in_sweep)
      fail($sformatf("request pulse at %0d and SLVERR at %0d, the sweep from %0d to %0d, ports open at %0d",
                     seen_request, seen_error, seen_sweep_first, seen_sweep_last, seen_ports_open));

    // busy and the lead port shut after the first cycle of open ports
    busy = 1;
    for (int n = 1; n <= 4; n++) begin
      cycles(500);
      apb_read(ADDR_STATUS, later);
      busy &= later[STATUS_FLUSH_BUSY] && (!bist || later[STATUS_BIST_BUSY]);
      if (later != expected)
        fail($sformatf("STATUS %h %0d cycles after the ports reopened, CTRL %0d held over the stop, expected %h",
                       later, 500 * n, bist ? 2 : 1, expected));
    end
    watched = trial_edge - seen_ports_open;
    if (open_ready_late >= 0 || open_accepts.size() > 1)
      fail($sformatf("lead port ready %0d cycles after the ports reopened, %0d stores taken, CTRL %0d held %s",
                     open_ready_late - seen_ports_open, open_accepts.size(), bist ? 2 : 1, "over the stop"));
    if (probe_on() && seen_flush_fall >= 0)
      fail($sformatf("FLUSH_BUSY fell %0d cycles after core_rollback, CTRL %0d held over the stop", seen_flush_fall
                     - seen_rollback, bist ? 2 : 1));
    $display("INFO  CTRL %0d pulse %0d, SLVERR %0d, sweep %0d to %0d, ports open %0d, %0d stores taken in %0d cycles",
             bist ? 2 : 1, seen_request - seen_rollback, seen_error - seen_rollback, seen_sweep_first - seen_rollback,
             seen_sweep_last - seen_rollback, seen_ports_open - seen_rollback, open_accepts.size(), watched);

    // rst_n, then a request of the same kind is taken and completes
    pulse_rst_n();
    apb_read(ADDR_STATUS, later);
    if (later != 32'h1)
      fail($sformatf("STATUS %h after rst_n, expected READY alone", later));
    u_cores.slip = 4;
    if (bist) begin
      apb_write(ADDR_CTRL, 32'h2);
      wait_bist(12000, later);
      if (later != 32'h31)
        fail($sformatf("STATUS %h after CTRL 2 following rst_n, expected BIST to run and pass", later));
      wait_ready(2000);
    end
    for (int n = 0; n < 12; n++)
      store(region + 29'(64 + n), random_data(), 8'hFF);
    wait_sent(2000);
    flush(8000, later);
    if (later != (bist ? 32'h31 : 32'h1))
      fail($sformatf("STATUS %h after a flush following rst_n", later));
    check_memory();
    case_end(busy && stopped[9:8] == 2'd2 && in_sweep);
  endtask

  // Completing edge of the last APB transfer
  realtime apb_done_time;
  longint  apb_done_cycle;

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done_time  = $realtime;
      apb_done_cycle = cycle;
    end

  // CTRL 2 after an AXI error stop, with rst_n asserted a set time after
  // the setup phase of the write and held 40 cycles. An access that
  // completes after the index clear was served again then, with FATAL 0,
  // so BIST must run and pass. One that completes during rst_n or the
  // clear was answered before rst_n, which the model checks, and takes
  // nothing. The delays stay 2 ns or more off the pclk edges, so that rst_n
  // never falls on the edge that takes the answer.
  task automatic case_fatal_bist_reset();
    logic [31:0] stopped;
    logic [31:0] first;
    logic [31:0] later;
    realtime     asserted;
    realtime     completed_time;
    longint      released;
    longint      completed;
    string       outcome;
    int          served;
    int          answered;
    case_begin("CTRL 2 refused after a stop, rst_n while the access is in flight");
    served   = 0;
    answered = 0;
    for (int delay = 32; delay <= 172; delay += 5) begin
      pulse_rst_n();
      configure(8, 4096);
      quiet_axi();
      quiet_cores();
      fatal_stop(0, 2'd2, 29'h1C80_0000 + 29'(16 * delay), stopped);
      cycles(100);
      fork
        apb_write(ADDR_CTRL, 32'h2);
        begin
          @(posedge apb_psel);
          #(delay * 1ns) rst_n = 1'b0;
          asserted = $realtime;
          cycles(40);
          #1.3 rst_n = 1'b1;
          released = cycle;
          ports_held_max = 0;
        end
      join
      completed      = apb_done_cycle;
      completed_time = apb_done_time;
      apb_read(ADDR_STATUS, first);

      if (completed - released >= CLEAR_CYCLES) begin
        served++;
        outcome = "served again after the clear";
        wait_bist(8000, later);
        if (!(first[STATUS_BIST_BUSY] || first[STATUS_BIST_DONE]) || later != 32'h31
            || ports_held_max < BIST_CYCLES + CLEAR_CYCLES)
          fail($sformatf("CTRL 2 served after the clear: STATUS %h, then %h, ports held %0d cycles, %s", first,
                         later, ports_held_max, "expected BIST to run and pass"));
      end else begin
        if (completed_time > asserted) begin
          answered++;
          outcome = "completed during rst_n or the clear";
        end else
          outcome = "completed before rst_n";
        cycles(2000);
        apb_read(ADDR_STATUS, later);
        if (first != 32'h1 || later != 32'h1 || ports_held_max > CLEAR_CYCLES + BIST_SLACK)
          fail($sformatf("CTRL 2 %s: STATUS %h, then %h, ports held %0d cycles, %s", outcome, first, later,
                         ports_held_max, "expected READY alone and no BIST"));
      end
      $display("INFO  rst_n %0d ns after the setup of CTRL 2: %s, %0.1f ns after rst_n, %s", delay, outcome,
               completed_time - asserted, $sformatf("STATUS %h then %h, ports held %0d cycles", first, later,
                                                    ports_held_max));
      if (first[9:8] != 0 || later[9:8] != 0)
        fail($sformatf("STATUS.FATAL is %0d, then %0d after rst_n", first[9:8], later[9:8]));
    end
    $display("INFO  CTRL 2 across rst_n: %0d served again after the clear, %0d completed during rst_n", served,
             answered);
    case_end(served > 0 && answered > 0);
  endtask

  task automatic run_ecc();
    logic [31:0] value;
    logic [31:0] status;
    logic [28:0] x;
    logic [28:0] region;
    longint      writes;

    // Each single-bit error is read four times: three lookups and the drain
    case_begin("single-bit errors corrected");
    configure(64, 4096);
    region = 29'h1400_0000;
    for (int k = 0; k < 2; k++) begin
      x = region + 29'(16 * k);
      apb_write(ADDR_INJECT, 32'h0001_0080 | (k == 0 ? 32'd5 : 32'd106));
      store(x, random_data(), 8'hFF);
      wait_sent(500);
      cycles(80);
      apb_read(ADDR_INJECT, value);
      if (value[16])
        fail($sformatf("INJECT is %h, ARM still set after the log write it corrupts", value));
      for (int n = 0; n < 3; n++)
        u_cores.lookup(x);
      wait_lookups(200);
      for (int n = 1; n <= 5; n++)
        store(x + 29'(n), random_data(), 8'hFF);
      wait_sent(500);
      flush_clean(4000);
    end
    apb_read(ADDR_CORRECTED, value);
    if (value != 8)
      fail($sformatf("CORRECTED is %0d, two single-bit errors were each read by three lookups and the drain",
                     value));
    apb_read(ADDR_UNCORRECT, value);
    if (value != 0)
      fail($sformatf("UNCORRECT is %0d with single-bit errors only", value));
    check_memory();
    case_end(1);

    // The damaged slot leaves the merge buffer after four other writes, so
    // the merging store reads the bank and meets the double error.
    case_begin("DR-8 double error before a merge poisons the entry");
    configure(12, 4096);
    apb_write(ADDR_CORRECTED, 0);
    apb_write(ADDR_UNCORRECT, 0);
    writes = u_axi.writes;
    region = 29'h1500_0000;
    x = region + 29'd2;
    store(region + 0, random_data(), 8'hFF);
    store(region + 1, random_data(), 8'hFF);
    wait_sent(500);
    cycles(40);
    apb_write(ADDR_INJECT, 32'h0001_0000 | 32'h80 | 32'd3 | (32'h80 | 32'd40) << 8);
    store(x, random_data(), 8'h0F);
    for (int n = 3; n <= 6; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(500);
    cycles(80);
    apb_read(ADDR_INJECT, value);
    if (value[16])
      fail($sformatf("INJECT is %h, ARM still set after the log write it corrupts", value));

    // lookup before the merge
    responses_clear();
    u_cores.lookup(x);
    wait_lookups(100);
    if (responses_for(x, 1) != 1)
      fail("lookup of the double-error entry before the merge returned without rsp_err");
    apb_read(ADDR_UNCORRECT, value);
    if (value != 1)
      fail($sformatf("UNCORRECT is %0d after one lookup of the double-error entry, expected 1", value));

    // merge into the damaged entry, then the drain stops on it
    store(x, random_data(), 8'hF0);
    for (int n = 7; n <= 11; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(1000);
    cycles(400);
    responses_clear();
    for (int n = 0; n <= 11; n++)
      u_cores.lookup(region + 29'(n));
    wait_lookups(200);
    if (responses_for(x, 1) != 1 || responses_for(x, 0) != 0)
      fail("lookup of the poisoned entry after the merge returned without rsp_err");
    for (int n = 0; n <= 11; n++)
      if (n != 2 && responses_for(region + 29'(n), 1) != 0)
        fail($sformatf("lookup of clean dword %h returned rsp_err", region + 29'(n)));
    apb_read(ADDR_STATUS, status);
    if (status[9:8] != 2'd1)
      fail($sformatf("STATUS.FATAL is %0d after the drain met the poisoned entry", status[9:8]));
    apb_read(ADDR_UNCORRECT, value);
    if (value != 4)
      fail($sformatf("UNCORRECT is %0d, expected 4: two lookups, the merge's read and the drain's read", value));
    apb_read(ADDR_CORRECTED, value);
    if (value != 0)
      fail($sformatf("CORRECTED is %0d after a double-bit error only", value));
    if (u_axi.writes - writes != 2)
      fail($sformatf("%0d writes before the drain stopped, expected the 2 entries ahead of the poisoned one",
                     u_axi.writes - writes));
    read_counts();
    check_memory();
    case_end(u_axi.writes - writes == 2 && status[9:8] == 2'd1);

    case_begin("AXI error response stops the drain");
    #1.1 rst_n = 1'b0;
    cycles(8);
    #1.3 rst_n = 1'b1;
    wait_ready(2000);
    apb_read(ADDR_STATUS, status);
    if (status[9:8] != 0)
      fail($sformatf("STATUS.FATAL is %0d after rst_n", status[9:8]));
    configure(8, 4096);
    u_axi.error_write = 3;
    region = 29'h1600_0000;
    for (int n = 0; n < 16; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(1000);
    cycles(300);
    for (int n = 0; n < 16; n++)
      u_cores.lookup(region + 29'(n));
    wait_lookups(200);
    apb_read(ADDR_STATUS, status);
    if (status[9:8] != 2'd2)
      fail($sformatf("STATUS.FATAL is %0d after an SLVERR response", status[9:8]));
    apb_read(ADDR_AXI_ERR, value);
    if (value != 1)
      fail($sformatf("AXI_ERR is %0d after one error response", value));
    read_counts();
    check_memory();
    case_end(u_axi.errors_sent == 1);

    u_axi.error_write = -1;
    for (int request = 1; request <= 3; request++)
      case_fatal_refusal(0, 2'(request), request == 2 ? 2'd3 : 2'd2);
    for (int request = 1; request <= 3; request++)
      case_fatal_refusal(1, 2'(request), 2'd2);
    case_fatal_sweep();
    case_fatal_busy_flush();
    case_fatal_reset();
    case_fatal_half_end(1, 0);
    case_fatal_half_end(12, 16);
    case_fatal_flush_rollback();
    case_fatal_held_request(0);
    case_fatal_held_request(1);
    case_fatal_bist_reset();

    case_begin("clean traffic after rst_n");
    #1.1 rst_n = 1'b0;
    cycles(8);
    #1.3 rst_n = 1'b1;
    wait_ready(2000);
    configure(32, 4096);
    u_cores.lookup_mode = 1;
    u_cores.lookup_pct  = 40;
    for (int n = 0; n < 100; n++)
      store(29'h1700_0000 + 29'($urandom_range(30, 0)), random_data(), 8'($urandom_range(255, 1)));
    wait_sent(4000);
    flush_clean(4000);
    check_memory();
    read_counts();
    quiet_cores();
    case_end(1);
  endtask

  // ----------------------------------------------------------------------
  // Workload and power virus
  // ----------------------------------------------------------------------

  // The checker trails the lead by most of a half's fill, so each half is
  // read by lookups until its comparison, drains while the other half
  // fills, and is free again just before the next interval needs it.
  // A longer slip stalls the lead at the interval end, a shorter one
  // leaves the drained half idle.
  localparam int VIRUS_SLIP      = 1000;
  localparam int VIRUS_INTERVALS = 8;
  localparam int VIRUS_PAUSE     = 24;
  localparam int VIRUS_IDLE_MAX  = 128;

  bit     measuring;
  string  window_name;
  longint window_first_store;
  longint window_last_store;
  longint window_stores;
  longint window_first_lookup;
  longint window_last_lookup;
  longint window_lookups;
  longint window_responses;
  longint window_found;
  longint window_beat;
  longint window_train_end[$];
  longint window_train_beats[$];
  longint window_opens[$];

  always @(posedge clk)
    if (measuring && rst_n) begin
      if (core_lead_valid && core_lead_ready) begin
        if (window_stores == 0)
          window_first_store = cycle;
        if (window_stores % HALF_ENTRIES == 0)
          window_opens.push_back(cycle);
        window_last_store = cycle;
        window_stores++;
      end
      if (core_lkup_valid && core_lkup_ready) begin
        if (window_lookups == 0)
          window_first_lookup = cycle;
        window_last_lookup = cycle;
        window_lookups++;
      end
      if (core_lkup_rsp_valid) begin
        window_responses++;
        if (core_lkup_rsp_mask == 8'hFF && !core_lkup_rsp_err)
          window_found++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (window_train_end.size() == 0 || window_beat != cycle - 1) begin
          window_train_end.push_back(cycle);
          window_train_beats.push_back(0);
        end
        window_train_end[$] = cycle;
        window_train_beats[$]++;
        window_beat = cycle;
      end
    end

  task automatic open_window(string name);
    window_name      = name;
    window_stores    = 0;
    window_lookups   = 0;
    window_responses = 0;
    window_found     = 0;
    window_beat      = -1;
    window_train_end.delete();
    window_train_beats.delete();
    window_opens.delete();
    measuring        = 1;
  endtask

  // Figures per window: cycles between the first and last acceptance over
  // the acceptances after the first, times 100. They are held against a
  // ceiling, so they are rounded up.
  task automatic close_window(output longint store_x100, output longint lookup_x100);
    longint store_span;
    longint lookup_span;
    measuring   = 0;
    store_span  = window_last_store - window_first_store;
    lookup_span = window_last_lookup - window_first_lookup;
    store_x100  = window_stores > 1 ? (100 * store_span + window_stores - 2) / (window_stores - 1) : 99999;
    lookup_x100 = window_lookups > 1 ? (100 * lookup_span + window_lookups - 2) / (window_lookups - 1) : 99999;
    $display("INFO  window %s: %0d stores over %0d cycles, %0d lookups over %0d cycles", window_name,
             window_stores, store_span, window_lookups, lookup_span);
  endtask

  // Cycles from the end of each whole drain in the window to the opening
  // of the interval that takes the drained half again, the first opening
  // after the drain starts. Returns the number of drains counted.
  function automatic int drain_waits(output longint longest);
    int counted;
    int next;
    counted = 0;
    longest = 0;
    foreach (window_train_end[t])
      if (window_train_beats[t] == HALF_ENTRIES) begin
        next = 0;
        while (next < window_opens.size()
               && window_opens[next] <= window_train_end[t] - HALF_ENTRIES)
          next++;
        if (next < window_opens.size()) begin
          counted++;
          if (window_opens[next] - window_train_end[t] > longest)
            longest = window_opens[next] - window_train_end[t];
        end
      end
    return counted;
  endfunction

  // Doubleword of store k of a virus interval. Adding 0x4_0200 steps both
  // dw[17:9] and dw[26:18] from an even value, and the two steps cancel in
  // the set fold, so every set holds two doublewords eight stores apart.
  // That is past the reprobe distance, and each interval then takes all
  // four ways evenly around the other half's pair.
  function automatic logic [28:0] virus_dword(logic [28:0] region, int k);
    logic [28:0] offset;
    offset = 29'(8 * (k / 16) + k % 8);
    return region + offset + (k % 16 >= 8 ? 29'h0004_0200 : 29'h0);
  endfunction

  task automatic run_workload();
    logic [63:0] data;
    logic [28:0] region;
    logic [28:0] a_dword;
    logic [28:0] c_dword;
    longint      store_virus;
    longint      lookup_virus;
    longint      store_dr5;
    longint      lookup_dr5;
    longint      drain_cycles;
    longint      drain_entries;
    int          drain_intervals;
    int          drains;
    longint      wait_longest;
    longint      start;

    // Power virus
    case_begin("workload: power virus, every bank busy");
    configure(HALF_ENTRIES, 4096);
    quiet_axi();
    u_cores.slip        = VIRUS_SLIP;
    u_cores.lookup_mode = 3;
    u_cores.lookup_back = 32;
    region = 29'h0040_0000;
    data = 64'h5A5A_C3C3_0F0F_9696;
    // Every interval stores the same doublewords, each byte above byte 0
    // marked with the interval so that a stale byte is seen
    for (int n = 0; n < (VIRUS_INTERVALS + 1) * HALF_ENTRIES; n++) begin
      data = ~data;
      data[7:0] = n[0] ? ~8'(n >> 1) : 8'(n >> 1);
      store(virus_dword(region, n % HALF_ENTRIES), data ^ {{7{8'(n / HALF_ENTRIES)}}, 8'h00}, 8'hFF);
    end
    start = cycle;

    // The first interval only loads a half for the lookups. The pause
    // keeps it out of the sustained window that the traffic count finds.
    u_cores.lead_halt = u_cores.lead_index() + HALF_ENTRIES;
    while (u_cores.lead_index() < u_cores.lead_halt)
      @(posedge clk);
    cycles(VIRUS_PAUSE);
    u_cores.lead_halt = -1;

    open_window("virus");
    bank_share_open();
    while (!u_cores.lead_done())
      @(posedge clk);
    close_window(store_virus, lookup_virus);
    bank_share_close("virus");
    wait_sent(4000);
    drains = drain_waits(wait_longest);
    $display("INFO  virus: %0d of %0d lookup responses found every byte, %0d whole drains", window_found,
             window_responses, drains);
    $display("INFO  virus: longest wait of a drained half for its next interval %0d cycles", wait_longest);
    if (window_found != window_responses)
      fail($sformatf("virus: %0d lookup responses missed a byte of a stored doubleword",
                     window_responses - window_found));
    if (wait_longest > VIRUS_IDLE_MAX)
      fail($sformatf("virus: a drained half waited %0d cycles for its next interval, more than %0d",
                     wait_longest, VIRUS_IDLE_MAX));
    case_end(drains >= VIRUS_INTERVALS - 1);

    case_begin("workload: DR-5 two doublewords in one bank");
    u_cores.slip = 16;
    flush_clean(8000);
    region  = 29'h0060_0000;
    a_dword = region;
    c_dword = region + 2;
    store(region + 0, data, 8'hFF);
    store(region + 1, ~data, 8'hFF);
    store(region + 2, data, 8'hFF);
    u_cores.lookup_mode   = 2;
    u_cores.lookup_region = a_dword;
    for (int n = 0; n < 3000; n++) begin
      data = ~data;
      data[15:8] = 8'(n);
      store(n[0] ? c_dword : a_dword, data, 8'hFF);
    end
    cycles(4);
    open_window("DR-5");
    while (!u_cores.lead_done())
      @(posedge clk);
    close_window(store_dr5, lookup_dr5);
    wait_sent(4000);
    u_cores.lookup_mode = 0;
    flush_clean(8000);
    check_memory();
    drain_intervals = u_ref.drain_figure(drain_cycles, drain_entries);
    case_end(drain_intervals >= 4);

    $display("INFO  workload took %0d clk cycles", cycle - start);
    $display("INFO  drain: %0d entries in %0d cycles over %0d intervals with AXI ready", drain_entries,
             drain_cycles, drain_intervals);
    $display("INFO  lookups checked %0d, largest latency %0d", u_ref.lookups_checked, u_ref.lookup_latency_max);
    $display("FIGURE store_cycles_x100 %0d", store_virus > store_dr5 ? store_virus : store_dr5);
    $display("FIGURE lookup_cycles_x100 %0d", lookup_virus > lookup_dr5 ? lookup_virus : lookup_dr5);
    $display("FIGURE drain_cycles_x100 %0d",
             drain_entries > 0 ? (100 * drain_cycles + drain_entries - 1) / drain_entries : 99999);
    $display("FIGURE lookup_latency_max %0d", u_ref.lookup_latency_max);
  endtask

  // ----------------------------------------------------------------------
  // BIST with a faulty macro
  // ----------------------------------------------------------------------

  localparam int MACROS           = 12;
  localparam int LOG_MACROS       = 8;
  localparam int BIST_FAULT_LIMIT = 20000;

  // Set by the macro probes of tb/rlb_macro_probe.sv, which the RTL runs
  // of make bench bind and ask for with +macro_probes
  int     macro_probes = 0;
  int     stuck_macro  = -1;
  longint log_enables [LOG_MACROS];

  function automatic bit probes_bound(string what);
    if (macro_probes == MACROS)
      return 1;
    if ($test$plusargs("macro_probes"))
      fail($sformatf("%s: %0d of %0d macro probes bound", what, macro_probes, MACROS));
    else
      $display("INFO  %s not checked: no macro probes in this build", what);
    return 0;
  endfunction

  // Each macro in turn has read data bit 5 stuck at 0 from the request to
  // the end of the clear, and BIST_FAIL must name that macro alone. The
  // log is emptied first, so the flush part reads no macro.
  task automatic case_bist_stuck_bits();
    logic [31:0] status;
    logic [11:0] expected;
    longint      start;
    bit          done;
    int          reported;

    if (!probes_bound("BIST with a faulty macro"))
      return;
    case_begin("5.2 BIST with a read bit stuck in one macro, each macro in turn");
    quiet_cores();
    quiet_axi();
    flush_clean(8000);
    reported = 0;
    for (int m = 0; m < MACROS; m++) begin
      expected = 12'(1 << m);
      stuck_macro = m;
      cycles(2);
      start = cycle;
      apb_write(ADDR_CTRL, 32'h2);
      done = 0;
      while (!done && cycle - start < BIST_FAULT_LIMIT) begin
        cycles(50);
        apb_read(ADDR_STATUS, status);
        done = status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY];
      end
      stuck_macro = -1;
      if (!done)
        fail($sformatf("BIST with macro %0d faulty not finished after %0d cycles, STATUS %h", m,
                       BIST_FAULT_LIMIT, status));
      else if (status[STATUS_BIST_PASS] || status[27:16] != expected)
        fail($sformatf("BIST with macro %0d faulty: STATUS %h, BIST_PASS %0b and BIST_FAIL %h, expected 0 and %h",
                       m, status, status[STATUS_BIST_PASS], status[27:16], expected));
      else
        reported++;
    end
    $display("INFO  %0d of %0d faulty macros reported alone in BIST_FAIL", reported, MACROS);
    wait_ready(4000);
    case_end(reported == MACROS);
  endtask

  // ----------------------------------------------------------------------
  // Log bank busy share
  // ----------------------------------------------------------------------

  // At the rated rates the log takes at most four bank reads or writes in
  // every two cycles, spread over the four banks, so in the virus window no
  // log macro is enabled in more than half of the cycles.
  longint bank_window_start;
  longint bank_enables_start [LOG_MACROS];

  task automatic bank_share_open();
    bank_window_start = cycle;
    for (int m = 0; m < LOG_MACROS; m++)
      bank_enables_start[m] = log_enables[m];
  endtask

  task automatic bank_share_close(string name);
    longint span;
    longint enabled;
    longint busiest;
    int     busiest_macro;

    if (!probes_bound({"log bank busy share of window ", name}))
      return;
    span    = cycle - bank_window_start;
    busiest = 0;
    busiest_macro = 0;
    for (int m = 0; m < LOG_MACROS; m++) begin
      enabled = log_enables[m] - bank_enables_start[m];
      if (enabled > busiest) begin
        busiest       = enabled;
        busiest_macro = m;
      end
      if (2 * enabled > span)
        fail($sformatf("%s: log bank %0d macro %0d enabled in %0d of %0d cycles, more than half", name,
                       m / 2, m % 2, enabled, span));
    end
    $display("INFO  window %s: busiest log macro, bank %0d macro %0d, enabled in %0d of %0d cycles", name,
             busiest_macro / 2, busiest_macro % 2, busiest, span);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    errors       = 0;
    cycle        = 0;
    cases_run    = 0;
    cases_failed = 0;
    measuring    = 0;
    window_stores  = 0;
    window_lookups = 0;
    window_responses = 0;
    window_found   = 0;
    window_beat    = -1;
    window_first_store  = 0;
    window_last_store   = 0;
    window_first_lookup = 0;
    window_last_lookup  = 0;
    ports_held_run = 0;
    ports_held_max = 0;
    port_edge      = 0;
    trial_edge     = 0;
    trial_armed    = 0;
    sweep_trials   = 0;
    port_log_clear();
    last_lead_accept = -100;
    rollbacks_after_store = 0;
    case_errors  = 0;
    case_name    = "power on";
    rst_n        = 1'b0;
    presetn      = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle_limit = 400000;
    $display("INFO  test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    power_on();

    case (test_name)
      "directed":      run_directed();
      "random":        run_random();
      "rollback":      run_rollback();
      "rollback_race": run_rollback_race();
      "reset_clk":     run_reset_clk();
      "reset_apb":     run_reset_apb();
      "bist":          run_bist();
      "watchdog_hold": run_watchdog_hold();
      "ecc":           run_ecc();
      "workload":      run_workload();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    u_ref.summary();
    $display("INFO  %0d cases, %0d failed, %0d clk cycles, %0d checks failed", cases_run, cases_failed,
             cycle, total_errors());
    if (total_errors() == 0 && cases_run > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
