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

  // The expected ID is no constant of the bench: every run passes it as
  // +id= with eight hexadecimal digits, and a run without a readable value
  // ends at its start.
  logic [31:0] ID_VALUE;

  initial begin
    string id_text;
    bit    id_read;
    id_read = $value$plusargs("id=%s", id_text) && id_text.len() == 8;
    for (int k = 0; id_read && k < 8; k++)
      id_read = (id_text[k] >= "0" && id_text[k] <= "9") || (id_text[k] >= "a" && id_text[k] <= "f")
                || (id_text[k] >= "A" && id_text[k] <= "F");
    if (!id_read) begin
      $display("CHECK FAIL  cycle 0  no expected ID: +id= must give eight hexadecimal digits");
      $display("BENCH FAIL");
      $finish;
    end
    ID_VALUE = id_text.atohex();
  end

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

  // The same from the last write response within the run. From release
  // 3.1 on every port can be held before BIST in the flush part of a BIST
  // request (the lookup port from the second cycle after the start, the
  // checker once the last interval is compared), and BIST starts only
  // once every write of the flush has had its response.
  longint ports_held_tail;
  longint ports_held_tail_max;

  always @(posedge clk)
    if (!rst_n || core_lead_ready || core_chk_ready || core_lkup_ready) begin
      ports_held_run  = 0;
      ports_held_tail = 0;
    end else begin
      ports_held_run++;
      if (ports_held_run > ports_held_max)
        ports_held_max = ports_held_run;
      ports_held_tail = m_axi_bvalid && m_axi_bready ? 0 : ports_held_tail + 1;
      if (ports_held_tail > ports_held_tail_max)
        ports_held_tail_max = ports_held_tail;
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
  longint      chk_edges[$];
  longint      cut_edges[$];
  longint      rollback_edge;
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
  longint      refused_flush_run;
  longint      refused_flush_max;
  longint      aw_taken;
  longint      b_taken;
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
      if (core_chk_valid && core_chk_ready)
        chk_edges.push_back(port_edge);
      if (core_cut)
        cut_edges.push_back(port_edge);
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
        rollback_edge  = port_edge;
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

      // From release 3.1 on the lookup port is held in the flush part of a
      // BIST request too, from the second cycle after the request starts.
      // BIST starts only once every write of the flush has had its
      // response, so a refusal while a write is in flight on AXI is in the
      // flush part as well (or in a sweep, when an older drain goes on).
      if (core_chk_valid && !core_chk_ready && u_cores.chk_pos >= u_cores.lead_pos
          && (core_lkup_ready || lookup_ready_before || aw_taken > b_taken || m_axi_awvalid || m_axi_wvalid)) begin
        refused_flush_run++;
        if (refused_flush_run > refused_flush_max)
          refused_flush_max = refused_flush_run;
      end else
        refused_flush_run = 0;
      aw_taken += m_axi_awvalid && m_axi_awready;
      b_taken  += m_axi_bvalid && m_axi_bready;
      lookup_ready_before = core_lkup_ready;
    end else begin
      lkup_edge_q.delete();
      lkup_addr_q.delete();
      aw_taken = 0;
      b_taken  = 0;
    end

  function automatic void port_log_clear();
    lead_edges.delete();
    chk_edges.delete();
    cut_edges.delete();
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
    refused_flush_run = 0;
    refused_flush_max = 0;
    rollback_cycle   = -1;
    rollback_edge    = -1;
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
    $display("INFO  longest refusal in the flush part, with the lookup port open or a write in flight, %0d",
             refused_flush_max);

    // A refused checker store does not run the watchdog while the lead
    // port is stopped by the request, so no timeout may come however long
    // the checker is refused.
    if (u_cores.rollbacks_seen != rollbacks)
      fail($sformatf("core_rollback at cycle %0d, the checker was refused %0d cycles with the lead port stopped",
                     rollback_cycle, refused_flush_max));
    if (!done || !status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[STATUS_ROLLED_BACK])
      fail($sformatf("STATUS %h, expected BIST_DONE and BIST_PASS", status));
    if (refused_held < BIST_CYCLES)
      fail($sformatf("checker offered through %0d held cycles, BIST alone takes %0d", refused_held,
                     BIST_CYCLES));
    if (early && refused_flush_max < 16 + 2)
      fail($sformatf("checker refused only %0d cycles in the flush part, the case needs more than WATCHDOG",
                     refused_flush_max));
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", 0);
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", 0);
    wait_ready(2000);
    configure(256, 4096);
    wait_sent(4000);
    flush_clean(8000);
    check_memory();
    quiet_cores();
    quiet_axi();
    case_end(done && (early ? refused_flush_max >= 16 - 2 : refused_held >= BIST_CYCLES));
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

  // A run that starts its nets at 1 or at random reads the undriven
  // probe_bound as 1, so the probe counts only where +request_probe asks
  // for it, and a run that asks for it without it fails.
  bit probe_wanted;
  initial probe_wanted = $test$plusargs("request_probe");

  function automatic bit probe_on();
    return probe_wanted && probe_bound === 1'b1;
  endfunction

  initial begin
    #1;
    if (probe_wanted && probe_bound !== 1'b1)
      fail("+request_probe given, but the request probe is not bound");
  end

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
    case_interval_write();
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
    case_watchdog_write();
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
    ports_held_tail_max = 0;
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
    $display("INFO  every core port held not ready for %0d cycles, %0d of them after the last write response",
             ports_held_max, ports_held_tail_max);
    if (ports_held_max < BIST_CYCLES + CLEAR_CYCLES)
      fail($sformatf("core ports held for %0d cycles by BIST and the clear, the march and clear take %0d",
                     ports_held_max, BIST_CYCLES + CLEAR_CYCLES));
    if (ports_held_tail_max > BIST_CYCLES + CLEAR_CYCLES + BIST_SLACK)
      fail($sformatf("core ports held for %0d cycles by BIST and the clear, expected about %0d",
                     ports_held_tail_max, BIST_CYCLES + CLEAR_CYCLES));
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
  // Release 3.1: the ports in the cycles of core_rollback
  // ----------------------------------------------------------------------

  // Specification 6.1: the store and lookup ports are not ready from the
  // cycle in which core_rollback pulses. Every run checks every such
  // cycle, whatever raised the pulse.
  longint rollback_cycles;

  function automatic string port_verdict(string port, logic ready, logic valid, string what);
    return $sformatf("%s is %b in a clk cycle in which core_rollback is high, the cycle ending at %0.3f ns%s", port,
                     ready, $realtime, valid === 1'b1 ? $sformatf(", and the %s offered in it was accepted", what) : "");
  endfunction

  always @(posedge clk)
    if (rst_n === 1'b1 && core_rollback === 1'b1) begin
      rollback_cycles++;
      if (core_lead_ready !== 1'b0)
        fail(port_verdict("core_lead_ready", core_lead_ready, core_lead_valid, "lead store"));
      if (core_chk_ready !== 1'b0)
        fail(port_verdict("core_chk_ready", core_chk_ready, core_chk_valid, "checker store"));
      if (core_lkup_ready !== 1'b0)
        fail(port_verdict("core_lkup_ready", core_lkup_ready, core_lkup_valid, "lookup"));
    end

  // Ports in the cycle of the first core_rollback after rb_arm(), and the
  // reference model's watchdog count in the cycle before it
  int      rb_pulses;
  bit      rb_valid [3];
  bit      rb_ready [3];
  realtime rb_time;
  longint  rb_cycle;
  longint  rb_watch_before;
  longint  watch_seen;

  always @(negedge clk)
    watch_seen = u_ref.watchdog_run;

  always @(posedge clk)
    if (rst_n === 1'b1 && core_rollback === 1'b1) begin
      if (rb_pulses == 0) begin
        rb_valid[0]     = core_lead_valid === 1'b1;
        rb_valid[1]     = core_chk_valid === 1'b1;
        rb_valid[2]     = core_lkup_valid === 1'b1;
        rb_ready[0]     = core_lead_ready !== 1'b0;
        rb_ready[1]     = core_chk_ready !== 1'b0;
        rb_ready[2]     = core_lkup_ready !== 1'b0;
        rb_time         = $realtime;
        rb_cycle        = cycle;
        rb_watch_before = watch_seen;
      end
      rb_pulses++;
    end

  // Store offers and acceptances on the edge before the first pulse after
  // rb_arm(), the edge that acts on the rollback. A store taken there is
  // discarded with the younger stores and sent again.
  bit rb_acted_seen;
  bit rb_acted_valid [2];
  bit rb_acted_taken [2];
  bit rb_last_valid [2];
  bit rb_last_taken [2];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_rollback === 1'b1 && !rb_acted_seen) begin
      rb_acted_seen  = 1;
      rb_acted_valid = rb_last_valid;
      rb_acted_taken = rb_last_taken;
    end
    rb_last_valid[0] = core_lead_valid === 1'b1;
    rb_last_taken[0] = core_lead_valid === 1'b1 && core_lead_ready === 1'b1;
    rb_last_valid[1] = core_chk_valid === 1'b1;
    rb_last_taken[1] = core_chk_valid === 1'b1 && core_chk_ready === 1'b1;
  end

  // A conditional of two string literals is a packed value that some
  // simulators print padded, so messages choose through string arguments.
  function automatic string either(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic string rb_acted();
    return $sformatf("on the acted-on edge the lead store was %s and the checker store %s",
                     either(rb_acted_taken[0], "taken", either(rb_acted_valid[0], "offered, not taken", "not offered")),
                     either(rb_acted_taken[1], "taken", either(rb_acted_valid[1], "offered, not taken", "not offered")));
  endfunction

  function automatic void rb_arm();
    rb_pulses = 0;
    for (int p = 0; p < 3; p++) begin
      rb_valid[p] = 0;
      rb_ready[p] = 0;
    end
    rb_watch_before = -1;
    rb_acted_seen   = 0;
    for (int p = 0; p < 2; p++) begin
      rb_acted_valid[p] = 0;
      rb_acted_taken[p] = 0;
    end
  endfunction

  function automatic bit rb_all_offered();
    return rb_pulses > 0 && rb_valid[0] && rb_valid[1] && rb_valid[2];
  endfunction

  function automatic string rb_ports();
    return $sformatf("lead valid %0b ready %0b, checker valid %0b ready %0b, lookup valid %0b ready %0b", rb_valid[0],
                     rb_ready[0], rb_valid[1], rb_ready[1], rb_valid[2], rb_ready[2]);
  endfunction

  // A mismatch in the last store or a middle store of the second interval
  // of 16, with the lead running ahead and the checker a few stores behind,
  // so that the checker's next store waits at its port for the comparison
  // and the lead offers on every cycle. Lookups are offered on every cycle.
  task automatic rollback_ready_mismatch(int trial, output bit offered);
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    int          slips[4] = '{2, 3, 4, 2};
    int          places[4] = '{15, 15, 9, 12};
    region = 29'h0240_0000 + 29'(128 * trial);
    u_cores.slip          = slips[trial % 4];
    u_cores.lookup_mode   = 1;
    u_cores.lookup_pct    = 100;
    u_cores.lookup_span   = 16;
    u_cores.lookup_region = region;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 64; n++)
      store(region + 29'(n % 40), random_data(), 8'($urandom_range(255, 1)));
    u_cores.corrupt_index = base + 16 + places[trial % 4];
    rb_arm();
    wait_rollback(rollbacks, 4000);
    offered = rb_all_offered();
    if (rb_pulses == 0)
      fail($sformatf("mismatch trial %0d: no core_rollback within 4000 cycles", trial));
    else
      $display("INFO  rollback from a mismatch, trial %0d, slip %0d, cycle %0d (%0.3f ns): %s", trial,
               u_cores.slip, rb_cycle, rb_time, rb_ports());
    $display("INFO    %s", rb_acted());
    wait_sent(8000);
    u_cores.lookup_mode = 0;
    wait_lookups(200);
  endtask

  // The lead halts at the end of the second interval of 16, whose last
  // store the checker changes, so the staging buffer is empty when the
  // checker reaches it. The lead is released when the checker is
  // release_before stores short of that store, and then offers on every
  // cycle with room for 16 stores, so its store is taken on the edge that
  // acts on the mismatch. The checker offers its next store on that edge
  // too, which its port may refuse while the comparison is pending.
  task automatic rollback_acted_mismatch(int trial, int release_before, int slip, output bit offered,
                                         output bit taken);
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    region = 29'h0244_0000 + 29'(128 * trial);
    u_cores.slip          = slip;
    u_cores.lookup_mode   = 1;
    u_cores.lookup_pct    = 100;
    u_cores.lookup_span   = 16;
    u_cores.lookup_region = region;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 48; n++)
      store(region + 29'(n % 40), random_data(), 8'($urandom_range(255, 1)));
    u_cores.lead_halt     = base + 32;
    u_cores.corrupt_index = base + 31;
    rb_arm();
    for (int waited = 0; waited < 4000 && u_cores.chk_index() < base + 31 - release_before; waited++)
      @(posedge clk);
    #1;
    u_cores.lead_halt = -1;
    wait_rollback(rollbacks, 4000);
    offered = rb_all_offered();
    taken   = rb_acted_taken[0] && rb_acted_valid[1];
    if (rb_pulses == 0)
      fail($sformatf("mismatch trial %0d at the acted-on edge: no core_rollback within 4000 cycles", trial));
    else
      $display("INFO  rollback from a mismatch, lead released %0d checker stores before the changed one, slip %0d, %s%s",
               release_before, slip, $sformatf("cycle %0d (%0.3f ns): ", rb_cycle, rb_time), rb_ports());
    $display("INFO    %s", rb_acted());
    if (rb_pulses != 0 && !taken)
      fail($sformatf("mismatch trial %0d: %s, expected the lead store taken and the checker store offered", trial,
                     rb_acted()));
    wait_sent(8000);
    u_cores.lookup_mode = 0;
    wait_lookups(200);
  endtask

  // The lead halts after 12 stores of an interval of 32, and the watchdog
  // runs. Either the checker runs ahead of the lead, so that its next store
  // is refused (owed 0), or it halts after 10 stores, so that two are owed
  // to it (owed 1). The lead is released release_at cycles (of the
  // reference model's count) before the expiry that the calibration trial
  // (release_at 0, nothing released) found, so that every port offers in
  // the cycle of core_rollback and the store ports have room. Released
  // four or more counts before, its store is placed in time for the
  // checker's to be taken, and the count restarts. A halted checker is
  // released chk_release_at counts before. At one count it offers from the
  // cycle of core_rollback on. At two it offers in the cycle in which the
  // expiry is acted on, and its store is taken on the edge that ends that
  // cycle, after the expiry was decided. Lookups are offered on every
  // cycle.
  task automatic rollback_ready_watchdog(int trial, bit owed, int release_at, inout longint expiry,
                                         output bit offered, input int chk_release_at = 1);
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    region = 29'h0250_0000 + 29'(128 * (trial + 8 * owed));
    u_cores.slip          = 3;
    u_cores.lookup_mode   = 2;
    u_cores.lookup_region = region + 29'd11;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 32; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    u_cores.lead_halt = base + 12;
    if (owed)
      u_cores.chk_halt = base + 10;
    while (u_cores.chk_index() < base + (owed ? 10 : 12) || u_cores.lead_index() < base + 12)
      @(posedge clk);
    u_cores.chk_run_ahead = !owed;
    u_ref.expect_watchdog(1);
    rb_arm();
    for (int waited = 0; waited < 3000 && u_cores.rollbacks_seen == rollbacks; waited++) begin
      @(negedge clk);
      if (release_at > 0 && expiry > 0) begin
        if (u_ref.watchdog_run >= expiry - release_at)
          u_cores.lead_halt = -1;
        if (u_ref.watchdog_run >= expiry - chk_release_at)
          u_cores.chk_halt = -1;
      end
    end
    u_ref.expect_watchdog(0);
    offered = rb_all_offered();
    if (rb_pulses == 0)
      fail($sformatf("watchdog trial %0d: no core_rollback within 3000 cycles", trial));
    else begin
      if (release_at == 0)
        expiry = rb_watch_before;
      $display("INFO  rollback from a watchdog expiry with %s, trial %0d, the lead released %s, cycle %0d (%0.3f ns): %s",
               owed ? "stores owed to the halted checker" : "the checker's store refused", trial,
               release_at == 0 ? "never (calibration)" : $sformatf("%0d counts before the expiry%s", release_at,
               owed ? $sformatf(" and the checker %0d", chk_release_at) : ""), rb_cycle, rb_time, rb_ports());
    $display("INFO    %s", rb_acted());
    end
    u_cores.lead_halt     = -1;
    u_cores.chk_halt      = -1;
    u_cores.chk_run_ahead = 0;
    wait_sent(8000);
    u_cores.lookup_mode = 0;
    wait_lookups(200);
  endtask

  // Kind 0: mismatches. Kind 1: watchdog expiries with the checker's
  // store refused. Kind 2: watchdog expiries with stores owed to the
  // checker.
  task automatic case_rollback_ready(int kind);
    longint rollbacks;
    longint expiry;
    int     trials;
    int     reached;
    bit     offered;
    bit     watchdog;
    int     releases[3] = '{1, 2, 3};
    int     acted_releases[2] = '{2, 3};
    int     acted_trials;
    int     acted_reached;
    bit     taken;
    string  names[3] = '{"mismatch", "watchdog expiry, checker store refused", "watchdog expiry, stores owed to the checker"};
    watchdog = kind != 0;
    case_begin($sformatf("3.1 every port offered and not ready in the cycle of core_rollback, %s", names[kind]));
    quiet_axi();
    quiet_cores();
    configure(watchdog ? 32 : 16, watchdog ? 64 : 4096);
    clear_counts();
    rollbacks = u_cores.rollbacks_seen;
    trials  = 0;
    reached = 0;
    acted_trials  = 0;
    acted_reached = 0;
    if (!watchdog) begin
      for (int t = 0; t < 4; t++) begin
        rollback_ready_mismatch(t, offered);
        trials++;
        reached += offered;
      end

      // stores offered on the acted-on edge
      for (int t = 0; t < 2; t++) begin
        rollback_acted_mismatch(t, 3 - 2 * t, 2 + t, offered, taken);
        trials++;
        reached += offered;
        acted_trials++;
        acted_reached += taken;
      end
    end else begin
      expiry = -1;
      rollback_ready_watchdog(0, kind == 2, 0, expiry, offered);
      $display("INFO  calibration: the reference model's watchdog count is %0d in the cycle before core_rollback", expiry);
      foreach (releases[r]) begin
        rollback_ready_watchdog(1 + r, kind == 2, releases[r], expiry, offered);
        trials++;
        reached += offered;
      end

      // The checker offers on the acted-on edge, and the lead on that edge
      // or the one before. Only owed stores find the checker port ready.
      if (kind == 2)
        foreach (acted_releases[r]) begin
          rollback_ready_watchdog(4 + r, 1, acted_releases[r], expiry, offered, 2);
          trials++;
          reached += offered;
          acted_trials++;
          taken = rb_acted_taken[1] && (acted_releases[r] != 2 || rb_acted_taken[0]);
          acted_reached += taken;
          if (rb_pulses != 0 && !taken)
            fail($sformatf("watchdog trial %0d: %s, expected the checker store%s taken", 4 + r, rb_acted(),
                           either(acted_releases[r] == 2, " and the lead store", "")));
        end
    end
    $display("INFO  %0d of %0d trials with a store at both store ports and a lookup offered in the cycle of core_rollback",
             reached, trials);
    if (reached != trials)
      fail($sformatf("%0d of %0d trials offered on every port in the cycle of core_rollback", reached, trials));
    if (acted_trials != 0)
      $display("INFO  %0d of %0d trials with the stores taken on the edge that acts on the rollback", acted_reached,
               acted_trials);
    configure(16, 4096);
    quiet_cores();
    flush_clean(8000);
    check_memory();
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", int'(u_cores.rollbacks_seen - rollbacks));
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", watchdog ? int'(u_cores.rollbacks_seen - rollbacks) : 0);
    case_end(reached == trials && trials > 0 && u_cores.rollbacks_seen - rollbacks == trials + watchdog);
  endtask

  task automatic run_rollback_ready();
    case_rollback_ready(0);
    case_rollback_ready(1);
    case_rollback_ready(2);
    $display("INFO  %0d cycles of core_rollback checked with every port not ready", rollback_cycles);
    read_counts();
  endtask

  // ----------------------------------------------------------------------
  // Release 3.1: lookups around the start of BIST
  // ----------------------------------------------------------------------

  // The enables that each macro takes on each rising edge, written there by
  // the macro probes and read here on the falling edge after it. Index 0 to
  // 7 is log bank b macro m at 2b + m, 8 to 11 index way w at 8 + w.
  logic macro_men      [MACROS];
  logic macro_bist_en  [MACROS];
  logic macro_bist_men [MACROS];

  // Addresses of a trial: a store that sits in the staging buffer when the
  // request is written, one that is in the log by then, and one never stored
  logic [28:0] bl_dword [3];
  string       bl_kind [3] = '{"staged store", "logged store", "never stored"};

  function automatic int bl_category(logic [28:0] dword);
    for (int k = 0; k < 3; k++)
      if (bl_dword[k] == dword)
        return k;
    return -1;
  endfunction

  function automatic string bl_name(logic [28:0] dword);
    int k;
    k = bl_category(dword);
    return $sformatf("%h (%s)", dword, k < 0 ? "other" : bl_kind[k]);
  endfunction

  function automatic string bl_at(longint edge_number, longint rise);
    if (rise < 0)
      return $sformatf("edge %0d", edge_number);
    if (edge_number == rise)
      return "the edge on which the BIST enables rise";
    return $sformatf("%0d %s %s the BIST enables rise", edge_number > rise ? edge_number - rise : rise - edge_number,
                     (edge_number > rise ? edge_number - rise : rise - edge_number) == 1 ? "edge" : "edges",
                     edge_number > rise ? "after" : "before");
  endfunction

  // Edges are counted here on the rising edge, and every port value is
  // the one sampled on it, that of the cycle that the edge ends.
  bit          bl_watch;
  bit          bl_requested;
  longint      bl_edge;
  bit          bl_ring_valid [16];
  bit          bl_ring_ready [16];
  logic [28:0] bl_ring_addr [16];

  longint      bl_request;    // the request register's pulse (probe)
  longint      bl_busy;       // first cycle of BIST_BUSY as the registers read it (probe)
  longint      bl_stop;       // first cycle after the CTRL write's setup with the lead port not ready
  longint      bl_reopen;     // first cycle from bl_stop on with the lookup port ready
  longint      bl_reopen_busy;// first cycle from bl_request + 2 on with the lookup port ready (probe)
  longint      bl_last_before;// last lookup accepted before bl_stop
  int          bl_gaps;       // cycles from bl_stop to bl_reopen with no lookup offered
  longint      bl_rise;       // edge on which the BIST enables rise (macro probes)
  longint      bl_fall;       // edge on which they fall
  int          bl_offer_run;  // cycles up to the rise with a lookup offered in each
  bit          bl_offer_valid [3];
  logic [28:0] bl_offer_addr [3];

  // A BIST request against a rollback, on the same edge numbers: the first
  // core_rollback, the first cycle after it with a store or lookup port
  // ready, the first such cycle of the lead port, the next cycle after the
  // first with the lookup port ready, the last sweep cycle (request probe),
  // the last write response before the lead port is ready and every cycle
  // with no lookup offered
  bit          br_watch;
  longint      br_rollback;
  longint      br_open;
  longint      br_lead_open;
  longint      br_lookup_again;
  longint      br_sweep_last;
  longint      br_last_response;
  longint      br_idle [$];

  // Accepted lookups, with what the macros took for them and the response
  longint      bl_acc_edge [$];
  logic [28:0] bl_acc_addr [$];
  string       bl_acc_taken [$];
  bit          bl_acc_answered [$];
  logic [63:0] bl_acc_data [$];
  logic [7:0]  bl_acc_mask [$];
  logic        bl_acc_err [$];
  int          bl_rsp_next;

  always @(posedge clk) begin
    bl_edge++;
    bl_ring_valid[bl_edge % 16] = core_lkup_valid === 1'b1;
    bl_ring_ready[bl_edge % 16] = core_lkup_ready === 1'b1;
    bl_ring_addr[bl_edge % 16]  = core_lkup_addr;
    if (bl_watch && rst_n === 1'b1) begin
      if (core_lkup_rsp_valid === 1'b1 && bl_rsp_next < bl_acc_edge.size()) begin
        bl_acc_answered[bl_rsp_next] = 1;
        bl_acc_data[bl_rsp_next]     = core_lkup_rsp_data;
        bl_acc_mask[bl_rsp_next]     = core_lkup_rsp_mask;
        bl_acc_err[bl_rsp_next]      = core_lkup_rsp_err;
        bl_rsp_next++;
      end
      if (core_lkup_valid === 1'b1 && core_lkup_ready === 1'b1) begin
        bl_acc_edge.push_back(bl_edge);
        bl_acc_addr.push_back(core_lkup_addr);
        bl_acc_taken.push_back("");
        bl_acc_answered.push_back(0);
        bl_acc_data.push_back('0);
        bl_acc_mask.push_back('0);
        bl_acc_err.push_back(0);
        if (bl_requested && bl_stop < 0)
          bl_last_before = bl_edge;
      end
      if (probe_on() && bl_requested && bl_request < 0 && probe_bist_request === 1'b1)
        bl_request = bl_edge;

      if (probe_on() && bl_requested && bl_busy < 0 && probe_bist_busy === 1'b1)
        bl_busy = bl_edge;
      if (bl_requested && bl_stop < 0 && core_lead_ready === 1'b0)
        bl_stop = bl_edge;
      if (bl_request >= 0 && bl_edge >= bl_request + 2 && bl_reopen_busy < 0 && core_lkup_ready !== 1'b0)
        bl_reopen_busy = bl_edge;
      if (bl_stop >= 0 && bl_reopen < 0) begin
        if (core_lkup_ready !== 1'b0)
          bl_reopen = bl_edge;
        else if (core_lkup_valid !== 1'b1)
          bl_gaps++;
      end

      // BIST request against a rollback
      if (br_watch) begin
        if (core_rollback === 1'b1 && br_rollback < 0)
          br_rollback = bl_edge;
        if (br_rollback >= 0 && bl_edge > br_rollback) begin
          if (br_open >= 0 && br_lookup_again < 0 && core_lkup_ready !== 1'b0)
            br_lookup_again = bl_edge;
          if (br_open < 0 && (core_lead_ready === 1'b1 || core_chk_ready === 1'b1 || core_lkup_ready === 1'b1))
            br_open = bl_edge;
          if (br_lead_open < 0 && core_lead_ready === 1'b1)
            br_lead_open = bl_edge;
          if (probe_on() && probe_sweep_busy === 1'b1)
            br_sweep_last = bl_edge;
        end
        if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && br_lead_open < 0)
          br_last_response = bl_edge;
        if (core_lkup_valid !== 1'b1)
          br_idle.push_back(bl_edge);
      end
    end
  end

  // The macro reads of each accepted lookup: index port A latches its
  // probe on its edge 1 and the log macros latch its reads on its edge 3
  // (specification 4.1). A read on an edge that the macro takes with its
  // BIST enable high goes to the BIST port instead.
  always @(negedge clk)
    if (bl_watch && macro_probes == MACROS) begin : bl_macros
      bit    index_on;
      bit    log_on;
      string names;
      index_on = 0;
      log_on   = 0;
      for (int m = 0; m < MACROS; m++)
        if (macro_bist_en[m] === 1'b1) begin
          if (m >= LOG_MACROS)
            index_on = 1;
          else
            log_on = 1;
        end
      if (bl_rise < 0 && (index_on || log_on)) begin
        bl_rise = bl_edge - 1;
        for (int k = 0; k < 3; k++) begin
          bl_offer_valid[k] = bl_ring_valid[(bl_rise - k) % 16];
          bl_offer_addr[k]  = bl_ring_addr[(bl_rise - k) % 16];
        end
        bl_offer_run = 0;
        while (bl_offer_run < 12 && bl_ring_valid[(bl_rise - bl_offer_run) % 16])
          bl_offer_run++;
      end
      if (bl_rise >= 0 && bl_fall < 0 && !index_on && !log_on)
        bl_fall = bl_edge - 1;
      for (int i = bl_acc_edge.size() - 1; i >= 0 && bl_acc_edge[i] >= bl_edge - 3; i--) begin
        if (bl_acc_edge[i] == bl_edge - 1 && index_on) begin
          names = "";
          for (int w = 0; w < 4; w++)
            if (macro_bist_en[LOG_MACROS + w] === 1'b1)
              names = {names, $sformatf(" way %0d (port A enable %b, BIST port A enable %b)", w,
                                        macro_men[LOG_MACROS + w], macro_bist_men[LOG_MACROS + w])};
          bl_acc_taken[i] = {bl_acc_taken[i], $sformatf("its index read (edge 1) went to the BIST ports of index%s; ",
                                                        names)};
        end
        if (bl_acc_edge[i] == bl_edge - 3 && log_on) begin
          names = "";
          for (int m = 0; m < LOG_MACROS; m++)
            if (macro_bist_en[m] === 1'b1 && macro_men[m] === 1'b1)
              names = {names, $sformatf(" bank %0d macro %0d (BIST port enable %b)", m / 2, m % 2, macro_bist_men[m])};
          bl_acc_taken[i] = {bl_acc_taken[i], $sformatf("its log read (edge 3) went to the BIST ports of the log: %s; ",
                                                        names == "" ? "no log macro enabled for it (no hit)"
                                                                    : {"read enabled on", names})};
        end
      end
    end

  function automatic void bl_arm();
    bl_watch       = 1;
    bl_requested   = 0;
    bl_request     = -1;
    bl_busy        = -1;
    bl_stop        = -1;
    bl_reopen      = -1;
    bl_reopen_busy = -1;
    bl_last_before = -1;
    bl_gaps        = 0;
    bl_rise        = -1;
    bl_fall        = -1;
    bl_rsp_next    = 0;
    bl_offer_run   = 0;
    for (int k = 0; k < 3; k++) begin
      bl_offer_valid[k] = 0;
      bl_offer_addr[k]  = '0;
    end
    bl_acc_edge.delete();
    bl_acc_addr.delete();
    bl_acc_taken.delete();
    bl_acc_answered.delete();
    bl_acc_data.delete();
    bl_acc_mask.delete();
    bl_acc_err.delete();
  endfunction

  // Trials with a lookup accepted in the first cycle after the start
  int bl_first_cycle_takes;

  // Coverage over the trials: [edges before the rise][category]
  int bl_offered_cov [3][3];
  int bl_accepted_cov [3][3];

  // Per release offset, the category accepted at each edge before the rise
  // and the rotation phase that gave it, to aim the next trials
  int bl_map_phase [4];
  int bl_map_cat [4][3];

  // One BIST request. INTERVAL 4 with the drain held: the first interval
  // (the logged store) drains into the held fabric, the second fills the
  // other half, and the staged store waits in the staging buffer for a
  // free half. Lookups of the closing address are offered on every cycle,
  // then CTRL 2 is written, three clk cycles (a pclk period) later in
  // trials 2, 3 and 6, which moves the request's pulse by three cycles
  // against the lookup port's alternate ready cycles, whose phase follows
  // the release offset of the trial before. After release_offset cycles from a cycle with
  // the lookup port ready (where it is ready at all), the fabric is
  // released. The flush part then places, compares and drains everything,
  // and BIST starts about 41 cycles later. Lookups that run through the
  // drain pull the end of the flush onto their own phase, so that the
  // offset would not move the start of BIST against them. No new lookup is
  // offered for BL_PAUSE cycles after the release, then the lookups take
  // the three addresses in turn from phase, on every cycle, from about ten
  // cycles before the BIST enables rise.
  localparam int BL_PAUSE = 30;

  task automatic bist_lookup_trial(int trial, int release_offset, int closing, int phase, output bit complete);
    logic [31:0] status;
    logic [28:0] region;
    longint      base;
    longint      commits;
    longint      start;
    longint      released;
    int          position;
    bit          done;

    region = 29'h0260_0000 + 29'(256 * trial);
    bl_dword[0] = region + 29'h40;
    bl_dword[1] = region;
    bl_dword[2] = region + 29'h80;
    quiet_axi();
    quiet_cores();
    configure(4, 8192);
    u_cores.lookup_mode = 0;
    wait_lookups(100);
    bl_arm();

    u_axi.hold_off = 1;
    commits = u_cores.commits_seen;
    base = u_cores.program_size();
    store(bl_dword[1], random_data(), 8'hFF);
    for (int n = 1; n < 8; n++)
      store(region + 29'(n), random_data(), 8'($urandom_range(255, 1)));
    store(bl_dword[0], random_data(), 8'hFF);
    for (int waited = 0; waited < 2000 && (u_cores.commits_seen < commits + 2 || !u_cores.lead_done()); waited++)
      @(posedge clk);
    if (u_cores.commits_seen < commits + 2 || !u_cores.lead_done())
      fail($sformatf("trial %0d: %0d commits and the lead at %0d of %0d with the drain held", trial,
                     u_cores.commits_seen - commits, u_cores.lead_index(), u_cores.program_size()));
    u_cores.lookup_region = bl_dword[closing];
    u_cores.lookup_mode   = 2;
    cycles(20);
    if (!core_lead_ready)
      fail($sformatf("trial %0d: lead port not ready before the BIST request, the staging buffer is full", trial));

    // the request, while the staged store cannot be placed
    if (trial / 2 % 2)
      cycles(3);
    @(posedge clk);
    #1;
    bl_requested = 1;
    apb_write(ADDR_CTRL, 32'h2);
    position = u_ref.flush_position;
    cycles(30);

    // released in a cycle with the lookup port ready (where it is ready at
    // all) and then offset, a step off the edge so that the fabric takes it
    // on the next one
    #1;
    for (int waited = 0; waited < 4 && core_lkup_ready !== 1'b1; waited++) begin
      @(posedge clk);
      #1;
    end
    repeat (release_offset)
      @(posedge clk);
    #1;
    u_cores.lookup_mode = 0;
    u_axi.hold_off = 0;
    released = bl_edge;
    repeat (BL_PAUSE)
      @(posedge clk);
    #1;
    for (int n = 0; n < 400; n++)
      u_cores.lookup(bl_dword[(phase + n) % 3]);

    start = cycle;
    done  = 0;
    while (!done && cycle - start < 12000) begin
      cycles(200);
      apb_read(ADDR_STATUS, status);
      done = status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY];
    end
    u_cores.lookup_q.delete();
    wait_ready(2000);
    wait_lookups(200);
    bl_watch = 0;
    complete = done && status[STATUS_BIST_PASS] && !status[STATUS_ROLLED_BACK];
    if (!complete)
      fail($sformatf("trial %0d: STATUS %h %0d cycles after the release, expected BIST_DONE and BIST_PASS", trial,
                     status, cycle - start));
    if (u_ref.undrained_below(position) != 0)
      fail($sformatf("trial %0d: %0d accepted stores not in memory after the BIST flush", trial,
                     u_ref.undrained_below(position)));
    bl_report(trial, release_offset, closing, phase, released);
  endtask

  // The checks and the report of one trial
  task automatic bl_report(int trial, int release_offset, int closing, int phase, longint released);
    int  near;
    int  k;
    int  category;
    bit  probes;
    longint window;

    probes = macro_probes == MACROS;
    $display("INFO  trial %0d: release %0d cycles after a ready edge, closing lookup %s, rotation from %s", trial,
             release_offset, bl_name(bl_dword[closing]), bl_kind[phase]);
    $display("INFO    request pulse at edge %0d, BIST_BUSY from %0d, lead port stopped at %0d, last lookup before it at %0d",
             bl_request, bl_busy, bl_stop, bl_last_before);
    $display("INFO    fabric released at edge %0d, BIST enables rise on edge %0d and fall on %0d, lookup port ready again at %0d",
             released, bl_rise, bl_fall, bl_reopen);
    if (bl_rise >= 0)
      $display("INFO    lookups offered in every cycle of the last %0d up to the rise", bl_offer_run);

    // At the ports: once the lead port stops for the request, no lookup
    // until BIST and the clear behind it could have run
    if (bl_stop < 0 || bl_reopen < 0)
      fail($sformatf("trial %0d: lead port stopped at %0d and lookup port ready again at %0d", trial, bl_stop,
                     bl_reopen));
    else begin
      window = bl_reopen - bl_stop;
      if (window < BIST_CYCLES + CLEAR_CYCLES)
        fail($sformatf("trial %0d: lookup port ready %0d cycles after the BIST request stopped the lead port, %s %0d",
                       trial, window, "BIST and the index clear behind it take", BIST_CYCLES + CLEAR_CYCLES));
      if (bl_gaps != 0)
        fail($sformatf("trial %0d: no lookup offered in %0d cycles between the stop of the lead port and the reopening",
                       trial, bl_gaps));
    end

    // With the request probe the start is known to the cycle. A request
    // starts in the cycle P in which its request register pulses, and the
    // lookup port takes no lookup from the second cycle after it, P + 2,
    // until the index clear after BIST ends (specification 5.2). A lookup
    // offered in P + 1 is taken if the port is ready. At the ports alone
    // the window opens where the lead port stops, which is P + 2 in the RTL.
    if (probe_on()) begin
      if (bl_request < 0)
        fail($sformatf("trial %0d: no BIST request pulse seen", trial));
      else begin
        if (bl_reopen_busy < 0 || bl_reopen_busy - bl_request < BIST_CYCLES + CLEAR_CYCLES)
          fail($sformatf("trial %0d: lookup port ready %0d cycles after the BIST request started (request pulse at %0d), %s",
                         trial, bl_reopen_busy - bl_request, bl_request,
                         "it takes no lookup from the second cycle after the start until the clear after BIST"));
        if (bl_busy != bl_request + 1 || bl_stop != bl_request + 2)
          $display("INFO    BIST_BUSY from %0d and the lead port stopped at %0d cycles after the request pulse, %s", bl_busy -
                   bl_request, bl_stop - bl_request, "not 1 and 2: the window at the ports alone does not open at P + 2");
        bl_first_cycle_takes += bl_last_before == bl_request + 1;
        $display("INFO    last lookup before the stop of the lead port accepted %s", bl_last_before < 0 ? "never"
                 : $sformatf("%0d cycles after the request pulse%s", bl_last_before - bl_request,
                             bl_last_before == bl_request + 1 ? ", in the first cycle after the start" : ""));
      end
    end

    // With the macro probes, the enables and each lookup's macro reads
    if (probes) begin
      if (bl_rise < 0 || bl_fall < 0)
        fail($sformatf("trial %0d: BIST enables of the macros rose on %0d and fell on %0d", trial, bl_rise, bl_fall));
      else begin
        if (bl_fall - bl_rise < BIST_CYCLES)
          fail($sformatf("trial %0d: BIST enables high for %0d cycles", trial, bl_fall - bl_rise));
        if (bl_reopen >= 0 && bl_reopen < bl_fall)
          fail($sformatf("trial %0d: lookup port ready again at edge %0d, before BIST (enables high from %0d to %0d)",
                         trial, bl_reopen, bl_rise, bl_fall));
        else if (bl_reopen >= 0 && bl_reopen < bl_fall + CLEAR_CYCLES)
          fail($sformatf("trial %0d: lookup port ready %0d cycles after the BIST enables fell, within the index clear",
                         trial, bl_reopen - bl_fall));
        if (probe_on() && bl_request >= 0 && bl_rise - bl_request < 7)
          fail($sformatf("trial %0d: BIST enables rise %0d edges after the request started, %s", trial,
                         bl_rise - bl_request, "no sooner than seven"));
        if (bl_offer_run < 3)
          fail($sformatf("trial %0d: lookups offered in only the last %0d cycles up to the rise of the BIST enables, %s",
                         trial, bl_offer_run, "the trial needs them in every cycle from two before it"));
        for (int e = 0; e < 3; e++) begin
          category = bl_category(bl_offer_addr[e]);
          if (bl_offer_valid[e] && category >= 0)
            bl_offered_cov[e][category]++;
          $display("INFO    lookup %s at %s: %s", bl_offer_valid[e] ? "offered" : "not offered",
                   bl_at(bl_rise - e, bl_rise), bl_offer_valid[e] ? bl_name(bl_offer_addr[e]) : "-");
        end
      end
      for (int e = 0; e < 3; e++)
        bl_map_cat[release_offset][e] = -1;
      bl_map_phase[release_offset] = phase;
    end

    near = 0;
    foreach (bl_acc_edge[i]) begin
      if (probes && bl_rise >= 0 && bl_acc_edge[i] >= bl_rise - 4 && bl_acc_edge[i] <= bl_rise + 1) begin
        near++;
        k = int'(bl_rise - bl_acc_edge[i]);
        category = bl_category(bl_acc_addr[i]);
        if (k >= 0 && k <= 2 && category >= 0) begin
          bl_accepted_cov[k][category]++;
          bl_map_cat[release_offset][k] = category;
        end
        $display("INFO    lookup of %s accepted at %s: response %s", bl_name(bl_acc_addr[i]),
                 bl_at(bl_acc_edge[i], bl_rise), bl_acc_answered[i]
                 ? $sformatf("data %h mask %h err %0b", bl_acc_data[i], bl_acc_mask[i], bl_acc_err[i]) : "none");
      end
      if (bl_acc_taken[i] != "")
        fail($sformatf("lookup of %s accepted at %s: %sthe response carried %s", bl_name(bl_acc_addr[i]),
                       bl_at(bl_acc_edge[i], bl_rise), bl_acc_taken[i], bl_acc_answered[i]
                       ? $sformatf("data %h mask %h err %0b", bl_acc_data[i], bl_acc_mask[i], bl_acc_err[i])
                       : "nothing, no response came"));
    end
    if (probes && near == 0)
      $display("INFO    no lookup accepted from 4 edges before the rise of the BIST enables to the edge after it");
  endtask

  // The offset and phase of the next trial. The first four trials take the
  // offsets 0 to 3. Later ones take the pair whose predicted acceptances,
  // from what each offset gave, cover most of the combinations of edge and
  // address not yet accepted. Returns 0 when none would add one.
  function automatic bit bl_next(int trial, output int release_offset, output int phase);
    int best;
    int gain;
    int category;
    release_offset = trial % 4;
    phase          = trial % 3;
    if (trial < 4)
      return 1;
    best = 0;
    for (int o = 0; o < 4; o++)
      for (int p = 0; p < 3; p++) begin
        gain = 0;
        for (int e = 0; e < 3; e++)
          if (bl_map_cat[o][e] >= 0) begin
            category = (bl_map_cat[o][e] + p - bl_map_phase[o] + 3) % 3;
            if (bl_accepted_cov[e][category] == 0)
              gain++;
          end
        if (gain > best) begin
          best           = gain;
          release_offset = o;
          phase          = p;
        end
      end
    return best > 0;
  endfunction

  task automatic run_bist_lookup();
    int    trials;
    int    release_offset;
    int    phase;
    int    complete_trials;
    int    offered_all;
    int    accepted_all;
    bit    complete;
    bit    probes;
    string row;

    case_begin("3.1 lookups offered around the start of BIST");
    probes = probes_bound("lookups against the BIST enables of the macros");
    for (int e = 0; e < 3; e++)
      for (int k = 0; k < 3; k++) begin
        bl_offered_cov[e][k]  = 0;
        bl_accepted_cov[e][k] = 0;
      end
    for (int o = 0; o < 4; o++)
      for (int e = 0; e < 3; e++)
        bl_map_cat[o][e] = -1;
    trials = 0;
    complete_trials = 0;
    bl_first_cycle_takes = 0;
    while (trials < 9 && (trials < 6 || bl_next(trials, release_offset, phase))) begin
      void'(bl_next(trials, release_offset, phase));
      bist_lookup_trial(trials, release_offset, trials % 3, phase, complete);
      complete_trials += complete;
      trials++;
    end

    offered_all  = 0;
    accepted_all = 0;
    for (int e = 0; e < 3; e++) begin
      row = "";
      for (int k = 0; k < 3; k++) begin
        row = {row, $sformatf("  %s: offered %0d, accepted %0d", bl_kind[k], bl_offered_cov[e][k],
                              bl_accepted_cov[e][k])};
        offered_all  += bl_offered_cov[e][k] > 0;
        accepted_all += bl_accepted_cov[e][k] > 0;
      end
      $display("INFO  %s:%s", e == 0 ? "on the edge of the rise" : $sformatf("%0d %s before it", e, e == 1 ? "edge" : "edges"),
               row);
    end
    $display("INFO  %0d trials, %0d with BIST done and passed; %0d of 9 edge and address pairs offered, %0d accepted",
             trials, complete_trials, offered_all, accepted_all);
    if (probe_on())
      $display("INFO  %0d trials with a lookup taken in the first cycle after the request started", bl_first_cycle_takes);
    quiet_cores();
    quiet_axi();
    configure(16, 4096);
    check_memory();
    case_end(complete_trials == trials && (!probes || offered_all == 9));

    case_bist_held_lookup();
    case_bist_mismatch_lookup();
  endtask

  // ----------------------------------------------------------------------
  // Release 3.1: lookups around a BIST request and a rollback
  // ----------------------------------------------------------------------

  // The wait and the 512 sets of a sweep end within this many cycles
  localparam int SWEEP_LIMIT = 600;

  function automatic void br_arm();
    br_watch         = 1;
    br_rollback      = -1;
    br_open          = -1;
    br_lead_open     = -1;
    br_lookup_again  = -1;
    br_sweep_last    = -1;
    br_last_response = -1;
    br_idle.delete();
  endfunction

  function automatic int br_idle_within(longint first, longint last);
    int idle;
    idle = 0;
    foreach (br_idle[i])
      idle += br_idle[i] >= first && br_idle[i] <= last;
    return idle;
  endfunction

  function automatic int bl_accepted_within(longint first, longint last);
    int accepted;
    accepted = 0;
    foreach (bl_acc_edge[i])
      accepted += bl_acc_edge[i] >= first && bl_acc_edge[i] <= last;
    return accepted;
  endfunction

  function automatic longint bl_first_accepted(longint from);
    foreach (bl_acc_edge[i])
      if (bl_acc_edge[i] >= from)
        return bl_acc_edge[i];
    return -1;
  endfunction

  // Every accepted lookup of the trial against the BIST enables
  function automatic void bl_check_reads(string trial);
    foreach (bl_acc_edge[i])
      if (bl_acc_taken[i] != "")
        fail($sformatf("%s: lookup of %h accepted at edge %0d (%s): %sthe response carried %s", trial, bl_acc_addr[i],
                       bl_acc_edge[i], bl_at(bl_acc_edge[i], bl_rise), bl_acc_taken[i], bl_acc_answered[i]
                       ? $sformatf("data %h mask %h err %0b", bl_acc_data[i], bl_acc_mask[i], bl_acc_err[i])
                       : "nothing, no response came"));
  endfunction

  task automatic wait_bist_done(int limit, output logic [31:0] status, output bit done);
    longint start;
    start = cycle;
    done  = 0;
    while (!done && cycle - start < limit) begin
      cycles(100);
      apb_read(ADDR_STATUS, status);
      done = !status[STATUS_FLUSH_BUSY] && !status[STATUS_BIST_BUSY];
    end
  endtask

  // One BIST request held over the sweep of a mismatch. Two intervals of 8,
  // the last checker store of the second one changed, with lookups of a
  // store of the first one offered on every cycle from before the mismatch
  // until the port reopens after BIST. CTRL 2 is written delay cycles after
  // core_rollback, so its request pulses in the rollback's wait or sweep.
  // With hold set the first interval's drain is held until 40 cycles after
  // the ports reopen, which the flush part then waits for.
  //
  // The held request starts in the first normal cycle after the sweep, as
  // if it were written then. The ready outputs are registered, so that is
  // the cycle before the first one with a port ready (open). A lookup can
  // be taken in open, the first cycle after the start, and none from
  // open + 1, the second, until the index clear after BIST ends.
  task automatic bist_held_trial(int trial, int delay, bit hold, output bit complete, output bit first_taken);
    logic [31:0] status;
    logic [31:0] taken;
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    longint      window;
    string       name;
    bit          done;
    bit          probes;

    name   = $sformatf("held trial %0d", trial);
    probes = macro_probes == MACROS;
    region = 29'h0264_0000 + 29'(64 * trial);
    quiet_axi();
    quiet_cores();
    configure(8, 4096);
    u_cores.lookup_mode = 0;
    wait_lookups(100);
    bl_arm();
    br_arm();

    u_axi.hold_off = hold;
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 16; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    u_cores.chk_halt      = base + 15;
    u_cores.corrupt_index = base + 15;
    for (int waited = 0; waited < 2000 && u_cores.chk_index() < base + 15; waited++)
      @(posedge clk);
    cycles(20);
    u_cores.lookup_region = region + 29'(trial % 8);
    u_cores.lookup_mode   = 2;
    cycles(10);
    #1;
    u_cores.chk_halt = -1;
    wait_rollback(rollbacks, 2000);
    if (u_cores.rollbacks_seen == rollbacks)
      fail($sformatf("%s: no core_rollback within 2000 cycles of the changed checker store", name));

    // the request in the wait or the sweep
    cycles(delay);
    bl_requested = 1;
    apb_write(ADDR_CTRL, 32'h2);
    apb_read(ADDR_STATUS, taken);
    for (int waited = 0; waited < 1000 && br_open < 0; waited++)
      @(posedge clk);
    if (hold) begin
      cycles(40);
      u_axi.hold_off = 0;
    end
    wait_bist_done(12000, status, done);
    for (int waited = 0; waited < 2000 && br_lookup_again < 0; waited++)
      @(posedge clk);
    cycles(20);
    u_cores.lookup_mode = 0;
    wait_lookups(200);
    bl_watch = 0;
    br_watch = 0;

    complete = done && status[STATUS_BIST_DONE] && status[STATUS_BIST_PASS] && !status[STATUS_ROLLED_BACK];
    first_taken = bl_accepted_within(br_open, br_open) != 0;
    $display("INFO  %s: CTRL 2 written %0d cycles after core_rollback%s, STATUS %h after the write, %h at the end", name,
             delay, either(hold, ", older drain held", ""), taken, status);
    $display("INFO    core_rollback at edge %0d, request pulse at %0d, last sweep cycle %0d, ports open at %0d",
             br_rollback, bl_request, br_sweep_last, br_open);
    $display("INFO    BIST enables rise on edge %0d and fall on %0d, lookup port ready again at %0d, %s lookup taken %s",
             bl_rise, bl_fall, br_lookup_again, either(first_taken, "a", "no"), "as the ports opened");
    if (!complete)
      fail($sformatf("%s: STATUS %h, expected BIST_DONE and BIST_PASS after the held request", name, status));
    if (!taken[STATUS_BIST_BUSY])
      fail($sformatf("%s: STATUS %h after CTRL 2 in the sweep, the request was not taken", name, taken));
    if (probe_on() && (bl_request < br_rollback - 1 || br_open < 0 || bl_request > br_open - 2))
      fail($sformatf("%s: request pulse at edge %0d, core_rollback at %0d and ports open at %0d, %s", name, bl_request,
                     br_rollback, br_open, "so the request was not held by the rollback"));

    // At the ports: the start is the cycle before open
    if (br_open < 0 || br_lookup_again < 0)
      fail($sformatf("%s: ports open after the sweep at edge %0d, lookup port ready again at %0d", name, br_open,
                     br_lookup_again));
    else begin
      window = br_lookup_again - (br_open - 1);
      if (window < BIST_CYCLES + CLEAR_CYCLES)
        fail($sformatf("%s: lookup port ready %0d cycles after the held BIST request started (ports open at %0d), %s %s %0d",
                       name, window, br_open, "it takes none from the second cycle until the clear after BIST,",
                       "which with BIST take", BIST_CYCLES + CLEAR_CYCLES));
      if (br_idle_within(br_open - 2, br_lookup_again) != 0)
        fail($sformatf("%s: no lookup offered in %0d cycles from two before the ports opened to the reopening", name,
                       br_idle_within(br_open - 2, br_lookup_again)));
    end

    // With the macro probes: the enables, and each lookup's macro reads
    if (probes) begin
      if (bl_rise < 0 || bl_fall < 0)
        fail($sformatf("%s: BIST enables of the macros rose on %0d and fell on %0d", name, bl_rise, bl_fall));
      else begin
        if (br_lookup_again >= 0 && br_lookup_again < bl_fall + CLEAR_CYCLES)
          fail($sformatf("%s: lookup port ready again at edge %0d, %0d cycles after the BIST enables fell (%0d), %s",
                         name, br_lookup_again, br_lookup_again - bl_fall, bl_fall, "before the index clear ended"));
      end
    end
    bl_check_reads(name);

    // The lead store taken as the ports opened was flushed alone, so the
    // replay is flushed too, and the next trial starts a new interval.
    wait_ready(2000);
    flush_clean(8000);
  endtask

  task automatic case_bist_held_lookup();
    int delays[4] = '{0, 240, 0, 460};
    bit holds[4] = '{0, 0, 1, 1};
    int complete_trials;
    int first_takes;
    bit complete;
    bit first_taken;
    case_begin("3.1 lookups around the start of a BIST request held over a sweep");
    complete_trials = 0;
    first_takes     = 0;
    foreach (delays[t]) begin
      bist_held_trial(t, delays[t], holds[t], complete, first_taken);
      complete_trials += complete;
      first_takes     += first_taken;
    end
    $display("INFO  %0d held trials, %0d with BIST done and passed, %0d with a lookup taken as the ports opened",
             $size(delays), complete_trials, first_takes);
    quiet_cores();
    quiet_axi();
    configure(16, 4096);
    flush_clean(8000);
    check_memory();
    case_end(complete_trials == $size(delays) && first_takes > 0);
  endtask

  // A mismatch in the flush part of a BIST request. Interval A commits and
  // its drain is held, and the checker halts before the last store of
  // interval B, which it changes. Lookups of a store of A are offered on
  // every cycle. CTRL 2 is written, the checker released, and the drain
  // held on until release_after cycles past the longest sweep, so the lead
  // port is released after that drain and not at the end of the sweep.
  // The lookup port takes no lookup from the second cycle after the start
  // until the lead port is released, and takes them again from there.
  task automatic bist_mismatch_trial(int trial, int release_after, output bit complete);
    logic [31:0] status;
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    longint      commits;
    longint      window;
    longint      ready_again;
    longint      released;
    longint      first;
    string       name;
    bit          done;

    name   = $sformatf("flush part mismatch trial %0d", trial);
    region = 29'h0268_0000 + 29'(64 * trial);
    quiet_axi();
    quiet_cores();
    configure(8, 4096);
    u_cores.lookup_mode = 0;
    wait_lookups(100);
    bl_arm();
    br_arm();

    u_axi.hold_off = 1;
    rollbacks = u_cores.rollbacks_seen;
    commits   = u_cores.commits_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 16; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    u_cores.chk_halt      = base + 15;
    u_cores.corrupt_index = base + 15;
    for (int waited = 0; waited < 2000 && (u_cores.chk_index() < base + 15 || u_cores.commits_seen == commits);
         waited++)
      @(posedge clk);
    if (u_cores.commits_seen == commits)
      fail($sformatf("%s: interval A not committed within 2000 cycles", name));
    u_cores.lookup_region = region + 29'(trial % 8);
    u_cores.lookup_mode   = 2;
    cycles(10);

    bl_requested = 1;
    apb_write(ADDR_CTRL, 32'h2);
    cycles(20);
    #1;
    u_cores.chk_halt = -1;
    wait_rollback(rollbacks, 2000);
    if (u_cores.rollbacks_seen == rollbacks)
      fail($sformatf("%s: no core_rollback within 2000 cycles of the changed checker store", name));
    cycles(SWEEP_LIMIT + release_after);
    released = bl_edge;
    u_axi.hold_off = 0;
    for (int waited = 0; waited < 2000 && br_lead_open < 0; waited++)
      @(posedge clk);
    cycles(40);
    u_cores.lookup_mode = 0;
    wait_lookups(200);
    wait_bist_done(4000, status, done);
    bl_watch = 0;
    br_watch = 0;

    complete = done && status[STATUS_ROLLED_BACK] && !status[STATUS_BIST_DONE];
    $display("INFO  %s: drain released %0d cycles after the longest sweep, STATUS %h at the end", name, release_after,
             status);
    $display("INFO    request pulse at edge %0d, lead port stopped at %0d, core_rollback at %0d, last sweep cycle %0d",
             bl_request, bl_stop, br_rollback, br_sweep_last);
    $display("INFO    drain released at edge %0d, last write response at %0d, lead port released at %0d",
             released, br_last_response, br_lead_open);

    // The window opens at the second cycle after the start, which without
    // the probe is where the lead port stops.
    window = probe_on() ? (bl_request < 0 ? -1 : bl_request + 2) : bl_stop;
    ready_again = probe_on() ? bl_reopen_busy : bl_reopen;
    if (window < 0 || br_lead_open < 0)
      fail($sformatf("%s: request pulse at edge %0d, lead port stopped at %0d and released at %0d", name, bl_request,
                     bl_stop, br_lead_open));
    else begin
      first = bl_first_accepted(br_lead_open);
      $display("INFO    lookup port ready again at %0d, first lookup taken after the release at %0d, %0d taken in %s",
               ready_again, first, bl_accepted_within(br_lead_open, br_lead_open + 15), "the 16 cycles from it");
      if (br_rollback <= window)
        fail($sformatf("%s: core_rollback at edge %0d, not after the flush part's second cycle %0d", name,
                       br_rollback, window));
      if (released <= br_sweep_last || br_lead_open <= released)
        fail($sformatf("%s: sweep to %0d, drain released at %0d, lead port released at %0d, %s", name, br_sweep_last,
                       released, br_lead_open, "so the release did not wait for the older drain"));
      if (br_idle_within(window, br_lead_open + 15) != 0)
        fail($sformatf("%s: no lookup offered in %0d cycles from edge %0d to 15 after the release", name,
                       br_idle_within(window, br_lead_open + 15), window));

      // not before the release, and again from it
      if (ready_again >= 0 && ready_again < br_lead_open)
        fail($sformatf("%s: lookup port ready at edge %0d, %0d cycles before the lead port was released at %0d", name,
                       ready_again, br_lead_open - ready_again, br_lead_open));
      if (bl_accepted_within(window, br_lead_open - 1) != 0)
        fail($sformatf("%s: %0d lookups taken from edge %0d until the lead port was released at %0d%s", name,
                       bl_accepted_within(window, br_lead_open - 1), window, br_lead_open, br_sweep_last < 0 ? ""
                       : $sformatf(", %0d of them after the sweep while the older drain went on",
                                   bl_accepted_within(br_sweep_last + 1, br_lead_open - 1))));
      if (first < 0 || first > br_lead_open + 3 || bl_accepted_within(br_lead_open, br_lead_open + 15) < 6)
        fail($sformatf("%s: lead port released at edge %0d, first lookup taken at %0d and %0d in the 16 cycles from it, %s",
                       name, br_lead_open, first, bl_accepted_within(br_lead_open, br_lead_open + 15),
                       "expected one within three cycles and six or more"));
    end

    // the replay of interval B
    wait_sent(4000);
    cycles(40);
  endtask

  task automatic case_bist_mismatch_lookup();
    int releases[2] = '{30, 120};
    int complete_trials;
    bit complete;
    case_begin("3.1 lookups through a mismatch in the flush part of a BIST request");
    complete_trials = 0;
    foreach (releases[t]) begin
      bist_mismatch_trial(t, releases[t], complete);
      complete_trials += complete;
    end
    quiet_cores();
    quiet_axi();
    configure(16, 4096);
    flush_clean(8000);
    check_memory();
    case_end(complete_trials == $size(releases));
  endtask

  // ----------------------------------------------------------------------
  // Configuration written with work in progress
  // ----------------------------------------------------------------------

  // Each core_cut in the port log against the checker stores accepted
  // before it, counted from the log's start. The first timed cuts end
  // intervals by their count, so each must come in the cycle after the
  // checker store that ends the interval.
  task automatic expect_cuts(string name, int ends [$], int timed);
    int    positions [$];
    int    position;
    string seen_text;
    string want_text;
    foreach (cut_edges[k]) begin
      position = 0;
      foreach (chk_edges[i])
        if (chk_edges[i] < cut_edges[k])
          position++;
      positions.push_back(position);
      seen_text = {seen_text, $sformatf(" %0d", position)};
    end
    foreach (ends[k])
      want_text = {want_text, $sformatf(" %0d", ends[k])};
    if (positions != ends) begin
      fail($sformatf("%s: core_cut after checker stores%s, expected after stores%s", name, seen_text, want_text));
      return;
    end
    for (int k = 0; k < timed && k < positions.size(); k++)
      if (cut_edges[k] != chk_edges[positions[k] - 1] + 1)
        fail($sformatf("%s: core_cut %0d edges after checker store %0d, which ends an interval by its count", name,
                       cut_edges[k] - chk_edges[positions[k] - 1], positions[k]));
  endtask

  // INTERVAL 10 with five stores placed in the open interval, then
  // INTERVAL 3. The open interval keeps 10 and every later one takes 3.
  // Then the fabric is held so that both halves stay taken, and a store
  // waits unplaced while INTERVAL 5 is written. The interval that it
  // opens takes 5. Last, INTERVAL 0 is written into an interval of 4.
  task automatic case_interval_write();
    logic [28:0] region;
    longint      base;
    longint      commits;
    bit          opened;
    bit          waiting;
    case_begin("INTERVAL written with an interval open takes effect at the next interval");
    pulse_rst_n();
    quiet_axi();
    quiet_cores();
    apb_write(ADDR_INTERVAL, 10);
    region = 29'h0270_0000;
    port_log_clear();
    commits = u_cores.commits_seen;
    for (int n = 0; n < 5; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(500);
    cycles(20);
    opened = cut_edges.size() == 0 && u_cores.commits_seen == commits && chk_edges.size() == 5;
    if (!opened)
      fail($sformatf("INTERVAL 10: %0d core_cut and %0d core_commit pulses after five stores", cut_edges.size(),
                     u_cores.commits_seen - commits));
    apb_write(ADDR_INTERVAL, 3);
    for (int n = 5; n < 20; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(1000);
    flush_clean(4000);
    expect_cuts("INTERVAL 3 written after five stores of an interval of 10", '{10, 13, 16, 19, 20}, 4);

    // both halves taken, the next store waiting
    port_log_clear();
    u_axi.hold_off = 1;
    commits = u_cores.commits_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 7; n++)
      store(region + 29'(32 + n), random_data(), 8'hFF);
    for (int waited = 0; waited < 1000 && (u_cores.lead_index() < base + 7 || u_cores.chk_index() < base + 6);
         waited++)
      @(posedge clk);
    cycles(50);
    waiting = u_cores.lead_index() == base + 7 && u_cores.chk_index() == base + 6
              && u_cores.commits_seen == commits + 2;
    apb_write(ADDR_INTERVAL, 5);
    cycles(20);
    waiting &= u_cores.chk_index() == base + 6;
    if (!waiting)
      fail($sformatf("store 7 not waiting for a free half while INTERVAL 5 was written (checker at %0d, %0d commits)",
                     u_cores.chk_index() - base, u_cores.commits_seen - commits));
    for (int n = 7; n < 16; n++)
      store(region + 29'(32 + n), random_data(), 8'hFF);
    u_axi.hold_off = 0;
    wait_sent(2000);
    flush_clean(4000);
    expect_cuts("INTERVAL 5 written while store 7 waited for a free half", '{3, 6, 11, 16}, 4);

    // 0 written with two stores placed, the later intervals of one store
    port_log_clear();
    apb_write(ADDR_INTERVAL, 4);
    for (int n = 0; n < 2; n++)
      store(region + 29'(64 + n), random_data(), 8'hFF);
    wait_sent(500);
    cycles(20);
    apb_write(ADDR_INTERVAL, 0);
    for (int n = 2; n < 6; n++)
      store(region + 29'(64 + n), random_data(), 8'hFF);
    wait_sent(500);
    flush_clean(4000);
    expect_cuts("INTERVAL 0 written after two stores of an interval of 4", '{4, 5, 6}, 3);
    check_memory();
    quiet_cores();
    case_end(opened && waiting);
  endtask

  // Four stores sent by both cores and a fifth by the lead alone, so one
  // store is owed to the checker. WATCHDOG goes from start to limit
  // written_at cycles after the edge that accepts the fifth store. A
  // negative written_at writes first 0, then start and limit before the
  // fifth store is sent. The checker sends the owed store send_at cycles
  // after that edge. It never sends it when send_at is negative, and the
  // watchdog must then expire once the count that began with the owed
  // store reaches limit, whatever the value was before.
  task automatic watchdog_write_trial(int trial, int start, int limit, int written_at, int send_at,
                                      output bit reached);
    logic [28:0] region;
    longint      base;
    longint      rollbacks;
    longint      fifth;
    longint      complete;
    longint      after;
    bit          early;
    string       name;
    name = $sformatf("watchdog trial %0d, WATCHDOG %0d to %0d %s", trial, start, limit,
                     written_at < 0 ? "before the owed store" : $sformatf("%0d cycles into the owed time", written_at));
    region = 29'h0280_0000 + 29'(64 * trial);
    apb_write(ADDR_WATCHDOG, written_at < 0 ? 0 : start);
    clear_counts();
    rollbacks = u_cores.rollbacks_seen;
    base = u_cores.program_size();
    for (int n = 0; n < 4; n++)
      store(region + 29'(n), random_data(), 8'hFF);
    wait_sent(500);
    if (written_at < 0) begin
      apb_write(ADDR_WATCHDOG, start);
      cycles(20);
      apb_write(ADDR_WATCHDOG, limit);
    end
    port_log_clear();
    u_cores.chk_halt = base + 4;
    store(region + 29'd4, random_data(), 8'hFF);
    wait_lead_accepts(u_cores.lead_accepts + 1, 200);
    @(negedge clk);
    fifth = lead_edges[0];
    if (send_at < 0)
      u_ref.expect_watchdog(1);

    // the write in the owed time
    reached = u_cores.chk_index() == base + 4 && u_cores.rollbacks_seen == rollbacks;
    if (written_at >= 0) begin
      while (port_edge < fifth + written_at)
        @(negedge clk);
      apb_write(ADDR_WATCHDOG, limit);
      @(negedge clk);
      complete = port_edge;
      if (rollback_edge >= 0)
        fail($sformatf("%s: core_rollback %0d cycles after the edge that accepted the owed store, %s", name,
                       rollback_edge - fifth, $sformatf("before the write completed %0d cycles after it",
                                                        complete - fifth)));
    end
    early = rollback_edge >= 0;

    // the owed store, or the expiry
    after = fifth + limit + 200;
    while (port_edge < after && rollback_edge < 0) begin
      if (send_at >= 0 && port_edge >= fifth + send_at)
        u_cores.chk_halt = -1;
      @(negedge clk);
    end
    u_ref.expect_watchdog(0);
    if (send_at >= 0) begin
      if (rollback_edge >= 0 && !early)
        fail($sformatf("%s: core_rollback %0d cycles after the owed store, which the checker sent after %0d", name,
                       rollback_edge - fifth, send_at));
    end else if (rollback_edge < 0)
      fail($sformatf("%s: no core_rollback %0d cycles after the owed store", name, after - fifth));
    else begin
      $display("INFO  %s: core_rollback %0d cycles after the edge that accepted the owed store", name,
               rollback_edge - fifth);
      if (rollback_edge < fifth + limit || rollback_edge > fifth + limit + 16)
        fail($sformatf("%s: core_rollback %0d cycles after the owed store, expected %0d to %0d", name,
                       rollback_edge - fifth, limit, limit + 16));
    end

    u_cores.chk_halt = -1;
    wait_sent(2000);
    flush_clean(4000);
    expect_count(ADDR_ROLLBACKS, "ROLLBACKS", send_at < 0);
    expect_count(ADDR_TIMEOUTS, "TIMEOUTS", send_at < 0);
  endtask

  // A change from 2 comes before the owed store, since a count that runs
  // under 2 expires within two cycles.
  task automatic case_watchdog_write();
    bit reached [4];
    case_begin("WATCHDOG written with a store owed to the checker");
    pulse_rst_n();
    quiet_axi();
    quiet_cores();
    watchdog_write_trial(0, 0, 7777, 412, 3000, reached[0]);
    watchdog_write_trial(1, 0, 7777, 412, -1, reached[1]);
    watchdog_write_trial(2, 2, 7777, -1, -1, reached[2]);
    watchdog_write_trial(3, 0, 3000, 2200, 2900, reached[3]);
    configure(256, 4096);
    check_memory();
    case_end(reached.and() == 1);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  string test_list [$];

  function automatic void split_tests(string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "directed":       run_directed();
      "random":         run_random();
      "rollback":       run_rollback();
      "rollback_race":  run_rollback_race();
      "reset_clk":      run_reset_clk();
      "reset_apb":      run_reset_apb();
      "bist":           run_bist();
      "watchdog_hold":  run_watchdog_hold();
      "ecc":            run_ecc();
      "workload":       run_workload();
      "rollback_ready": run_rollback_ready();
      "bist_lookup":    run_bist_lookup();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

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
    ports_held_tail = 0;
    ports_held_tail_max = 0;
    aw_taken       = 0;
    b_taken        = 0;
    rollback_cycles = 0;
    bl_watch       = 0;
    bl_edge        = 0;
    rb_arm();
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

    // +test=a,b runs test a, then rst_n, then test b
    split_tests(test_name);
    foreach (test_list[k]) begin
      if (k > 0) begin
        $display("INFO  test %s after rst_n", test_list[k]);
        pulse_rst_n();
      end
      run_test(test_list[k]);
    end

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
