// ----------------------------------------------------------------------
// rlb.sv   Redo-log store buffer, top level
// ----------------------------------------------------------------------

module rlb #(
  parameter int STAGING_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Lead store port
  input  logic        core_lead_valid,
  output logic        core_lead_ready,
  input  logic [31:0] core_lead_addr,
  input  logic [63:0] core_lead_data,
  input  logic [7:0]  core_lead_strb,

  // Checker store port
  input  logic        core_chk_valid,
  output logic        core_chk_ready,
  input  logic [31:0] core_chk_addr,
  input  logic [63:0] core_chk_data,
  input  logic [7:0]  core_chk_strb,

  // Lookup port
  input  logic        core_lkup_valid,
  output logic        core_lkup_ready,
  input  logic [28:0] core_lkup_addr,
  output logic        core_lkup_rsp_valid,
  output logic [63:0] core_lkup_rsp_data,
  output logic [7:0]  core_lkup_rsp_mask,
  output logic        core_lkup_rsp_err,

  // Status
  output logic        core_cut,
  output logic        core_commit,
  output logic        core_rollback,

  // AXI4 write master
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  input  logic [1:0]  m_axi_bresp,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int PW = $clog2(STAGING_DEPTH);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Single-beat incrementing writes of eight bytes
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wlast   = 1'b1;

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  logic reset_n;

  rlb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // ----------------------------------------------------------------------
  // Wires between the units
  // ----------------------------------------------------------------------

  // Store ports
  logic        lead_accept_enable;
  logic        lead_out_valid;
  logic [31:0] lead_out_addr;
  logic [63:0] lead_out_data;
  logic [7:0]  lead_out_strb;
  logic [31:0] lead_signature;
  logic        chk_accept_enable;
  logic        chk_out_valid;
  logic [31:0] chk_out_addr;
  logic [63:0] chk_out_data;
  logic [7:0]  chk_out_strb;
  logic [31:0] chk_signature;
  logic        chk_fold;
  logic        chk_restart;

  // Staging
  logic          staging_room;
  logic          staging_empty;
  logic          probe_avail;
  logic [28:0]   probe_addr;
  logic [PW:0]   probe_index;
  logic          probe_take;
  logic          replay;
  logic [PW:0]   replay_index;
  logic [PW:0]   read_index;
  logic [28:0]   read_addr;
  logic [63:0]   read_data;
  logic [7:0]    read_strb;
  logic          release_head;
  logic [28:0]   search_addr;
  logic [63:0]   search_data;
  logic [7:0]    search_mask;

  // Index and log
  logic          place;
  logic          place_new;
  logic [10:0]   place_slot;
  logic [1:0]    place_way;
  logic [8:0]    place_set;
  logic [PW:0]   place_index;
  logic          place_first;
  logic          place_room;
  logic [8:0]    compare_set;
  logic          pending_new;
  logic          early_end;
  logic          new_valid;
  logic [1:0]    new_way;
  logic [8:0]    new_set;
  logic [31:0]   new_word;
  logic          inval_valid;
  logic [1:0]    inval_way;
  logic [8:0]    inval_set;
  logic          inval_room;
  logic          inval_idle;
  logic [127:0]  probe_words;
  logic          fold_valid;
  logic          fold_restart;
  logic          fold_half;
  logic [31:0]   fold_addr;
  logic [63:0]   fold_data;
  logic [7:0]    fold_strb;
  logic          write_done;
  logic          write_half;
  logic          log_busy;
  logic [411:0]  decoded;
  logic [3:0]    decoded_single;
  logic [3:0]    decoded_double;

  // Lookup
  logic          lookup_probe;
  logic [8:0]    lookup_set;
  logic          block_next;
  logic [3:0]    lookup_claim;
  logic [35:0]   lookup_row;
  logic          lookup_busy;
  logic          lookup_enable;

  // Interval
  logic          open_valid;
  logic          open_half;
  logic [10:0]   alloc_count;
  logic          first_store;
  logic          young_half;
  logic          store_enable;
  logic          discard;
  logic          sweep_start;
  logic [1:0]    sweep_discard;
  logic          sweep_busy;
  logic          clear_start;
  logic          clear_busy;
  logic          flush_merge;
  logic          bist_start;

  // Drain
  logic          drain_start;
  logic          drain_half;
  logic [10:0]   drain_count;
  logic          drain_active;
  logic          drain_done;
  logic          drain_idle;
  logic          drain_issue;
  logic          drain_issue_half;
  logic [1:0]    drain_banks;
  logic [8:0]    drain_row;
  logic [1:0]    fatal;

  // Registers and test
  logic          req;
  logic          req_write;
  logic [3:0]    req_index;
  logic [31:0]   req_wdata;
  logic          ack;
  logic [31:0]   ack_rdata;
  logic [15:0]   interval_length;
  logic [15:0]   watchdog_limit;
  logic [6:0]    inject_bit_a;
  logic          inject_enable_a;
  logic [6:0]    inject_bit_b;
  logic          inject_enable_b;
  logic          inject_armed;
  logic          inject_consumed;
  logic          flush_request;
  logic          bist_request;
  logic          ready;
  logic          flush_busy;
  logic          flush_rolled_back;
  logic          bist_active;
  logic          bist_held;
  logic          bist_report;
  logic          bist_busy;
  logic          bist_done;
  logic          bist_pass;
  logic [11:0]   bist_fail;
  logic          bist_en;
  logic          bist_log_ce;
  logic          bist_log_we;
  logic [8:0]    bist_log_addr;
  logic [63:0]   bist_log_wdata;
  logic          bist_idx_rd_ce;
  logic [8:0]    bist_idx_rd_addr;
  logic          bist_idx_wr_ce;
  logic [8:0]    bist_idx_wr_addr;
  logic [31:0]   bist_idx_wr_data;
  logic          bist_capture;
  logic          bist_compare;
  logic          bist_expected;
  logic [7:0]    bist_log_mismatch;
  logic [3:0]    bist_idx_mismatch;

  // Counts
  logic          count_rollback;
  logic          count_early_end;
  logic          count_timeout;
  logic          count_commit;
  logic          count_axi_error;
  logic          count_corrected;
  logic          count_uncorrectable;
  logic          count_index_error;
  logic [1:0]    lookup_corrected;
  logic [1:0]    lookup_uncorrectable;
  logic [1:0]    lookup_index_error;
  logic [1:0]    drain_corrected;
  logic [1:0]    drain_uncorrectable;
  logic          store_corrected;
  logic          store_uncorrectable;
  logic          store_index_error;

  // ----------------------------------------------------------------------
  // Store ports
  // ----------------------------------------------------------------------

  rlb_store_port u_lead_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .core_valid    (core_lead_valid),
    .core_ready    (core_lead_ready),
    .core_addr     (core_lead_addr),
    .core_data     (core_lead_data),
    .core_strb     (core_lead_strb),
    .accept_enable (lead_accept_enable),
    .out_valid     (lead_out_valid),
    .out_addr      (lead_out_addr),
    .out_data      (lead_out_data),
    .out_strb      (lead_out_strb),
    .flush_pipe    (discard),
    .fold_valid    (fold_valid),
    .fold_addr     (fold_addr),
    .fold_data     (fold_data),
    .fold_strb     (fold_strb),
    .sig_restart   (fold_restart),
    .signature     (lead_signature)
  );

  rlb_store_port u_chk_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .core_valid    (core_chk_valid),
    .core_ready    (core_chk_ready),
    .core_addr     (core_chk_addr),
    .core_data     (core_chk_data),
    .core_strb     (core_chk_strb),
    .accept_enable (chk_accept_enable),
    .out_valid     (chk_out_valid),
    .out_addr      (chk_out_addr),
    .out_data      (chk_out_data),
    .out_strb      (chk_out_strb),
    .flush_pipe    (discard),
    .fold_valid    (chk_fold),
    .fold_addr     (chk_out_addr),
    .fold_data     (chk_out_data),
    .fold_strb     (chk_out_strb),
    .sig_restart   (chk_restart),
    .signature     (chk_signature)
  );

  // ----------------------------------------------------------------------
  // Staging buffer
  // ----------------------------------------------------------------------

  rlb_staging #(
    .DEPTH (STAGING_DEPTH)
  ) u_staging (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (lead_out_valid),
    .in_addr      (lead_out_addr[31:3]),
    .in_data      (lead_out_data),
    .in_strb      (lead_out_strb),
    .port_ready   (core_lead_ready),
    .room         (staging_room),
    .empty        (staging_empty),
    .probe_avail  (probe_avail),
    .probe_addr   (probe_addr),
    .probe_index  (probe_index),
    .probe_take   (probe_take),
    .replay       (replay),
    .replay_index (replay_index),
    .read_index   (read_index),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .read_strb    (read_strb),
    .release_head (release_head),
    .discard      (discard),
    .search_addr  (search_addr),
    .search_valid (lookup_probe),
    .found_valid  (block_next),
    .search_data  (search_data),
    .search_mask  (search_mask)
  );

  // ----------------------------------------------------------------------
  // Index
  // ----------------------------------------------------------------------

  rlb_index #(
    .PW (PW)
  ) u_index (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_rd_ce    (bist_idx_rd_ce),
    .bist_rd_addr  (bist_idx_rd_addr),
    .bist_wr_ce    (bist_idx_wr_ce),
    .bist_wr_addr  (bist_idx_wr_addr),
    .bist_wr_data  (bist_idx_wr_data),
    .bist_capture  (bist_capture),
    .bist_compare  (bist_compare),
    .bist_expected (bist_expected),
    .bist_mismatch (bist_idx_mismatch),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .sweep_start   (sweep_start),
    .sweep_discard (sweep_discard),
    .sweep_busy    (sweep_busy),
    .discard       (discard),
    .lookup_probe  (lookup_probe),
    .lookup_set    (lookup_set),
    .probe_words   (probe_words),
    .store_enable  (store_enable),
    .probe_avail   (probe_avail),
    .probe_addr    (probe_addr),
    .probe_index   (probe_index),
    .probe_take    (probe_take),
    .replay        (replay),
    .replay_index  (replay_index),
    .open_valid    (open_valid),
    .open_half     (open_half),
    .alloc_count   (alloc_count),
    .first_store   (first_store),
    .early_end     (early_end),
    .place_room    (place_room),
    .pending_new   (pending_new),
    .compare_set   (compare_set),
    .place         (place),
    .place_new     (place_new),
    .place_slot    (place_slot),
    .place_way     (place_way),
    .place_set     (place_set),
    .place_index   (place_index),
    .place_first   (place_first),
    .new_valid     (new_valid),
    .new_way       (new_way),
    .new_set       (new_set),
    .new_word      (new_word),
    .inval_valid   (inval_valid),
    .inval_way     (inval_way),
    .inval_set     (inval_set),
    .inval_room    (inval_room),
    .inval_idle    (inval_idle)
  );

  // ----------------------------------------------------------------------
  // Log
  // ----------------------------------------------------------------------

  rlb_log #(
    .PW (PW)
  ) u_log (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .bist_en             (bist_en),
    .bist_ce             (bist_log_ce),
    .bist_we             (bist_log_we),
    .bist_addr           (bist_log_addr),
    .bist_wdata          (bist_log_wdata),
    .bist_capture        (bist_capture),
    .bist_compare        (bist_compare),
    .bist_expected       (bist_expected),
    .bist_mismatch       (bist_log_mismatch),
    .lookup_claim        (lookup_claim),
    .lookup_row          (lookup_row),
    .block_next          (block_next),
    .drain_issue         (drain_issue),
    .drain_half          (drain_issue_half),
    .drain_banks         (drain_banks),
    .drain_row           (drain_row),
    .decoded             (decoded),
    .decoded_single      (decoded_single),
    .decoded_double      (decoded_double),
    .place               (place),
    .place_new           (place_new),
    .place_slot          (place_slot),
    .place_way           (place_way),
    .place_set           (place_set),
    .place_index         (place_index),
    .place_first         (place_first),
    .place_room          (place_room),
    .compare_set         (compare_set),
    .pending_new         (pending_new),
    .read_index          (read_index),
    .read_addr           (read_addr),
    .read_data           (read_data),
    .read_strb           (read_strb),
    .release_head        (release_head),
    .fold_valid          (fold_valid),
    .fold_restart        (fold_restart),
    .fold_half           (fold_half),
    .fold_addr           (fold_addr),
    .fold_data           (fold_data),
    .fold_strb           (fold_strb),
    .write_done          (write_done),
    .write_half          (write_half),
    .busy                (log_busy),
    .new_valid           (new_valid),
    .new_way             (new_way),
    .new_set             (new_set),
    .new_word            (new_word),
    .inject_armed        (inject_armed),
    .inject_enable_a     (inject_enable_a),
    .inject_bit_a        (inject_bit_a),
    .inject_enable_b     (inject_enable_b),
    .inject_bit_b        (inject_bit_b),
    .inject_consumed     (inject_consumed),
    .discard             (discard),
    .flush_merge         (flush_merge),
    .store_corrected     (store_corrected),
    .store_uncorrectable (store_uncorrectable),
    .store_index_error   (store_index_error)
  );

  // ----------------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------------

  rlb_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .core_lkup_valid     (core_lkup_valid),
    .core_lkup_addr      (core_lkup_addr),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_rsp_valid (core_lkup_rsp_valid),
    .core_lkup_rsp_data  (core_lkup_rsp_data),
    .core_lkup_rsp_mask  (core_lkup_rsp_mask),
    .core_lkup_rsp_err   (core_lkup_rsp_err),
    .enable              (lookup_enable),
    .probe               (lookup_probe),
    .probe_set           (lookup_set),
    .search_addr         (search_addr),
    .probe_words         (probe_words),
    .block_next          (block_next),
    .claim               (lookup_claim),
    .claim_row           (lookup_row),
    .decoded             (decoded),
    .decoded_single      (decoded_single),
    .decoded_double      (decoded_double),
    .staging_data        (search_data),
    .staging_mask        (search_mask),
    .young_half          (young_half),
    .busy                (lookup_busy),
    .count_corrected     (lookup_corrected),
    .count_uncorrectable (lookup_uncorrectable),
    .count_index_error   (lookup_index_error)
  );

  // ----------------------------------------------------------------------
  // Interval control
  // ----------------------------------------------------------------------

  rlb_interval u_interval (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .interval_length    (interval_length),
    .watchdog_limit     (watchdog_limit),
    .flush_request      (flush_request),
    .bist_request       (bist_request),
    .place              (place),
    .place_new          (place_new),
    .early_end          (early_end),
    .write_done         (write_done),
    .write_half         (write_half),
    .fold_valid         (fold_valid),
    .fold_half          (fold_half),
    .lead_signature     (lead_signature),
    .staging_empty      (staging_empty),
    .staging_room       (staging_room),
    .lead_out_valid     (lead_out_valid),
    .log_busy           (log_busy),
    .lookup_busy        (lookup_busy),
    .core_chk_valid     (core_chk_valid),
    .chk_out_valid      (chk_out_valid),
    .chk_port_ready     (core_chk_ready),
    .chk_signature      (chk_signature),
    .chk_accept_enable  (chk_accept_enable),
    .chk_fold           (chk_fold),
    .chk_restart        (chk_restart),
    .open_valid         (open_valid),
    .open_half          (open_half),
    .alloc_count        (alloc_count),
    .first_store        (first_store),
    .young_half         (young_half),
    .store_enable       (store_enable),
    .lead_accept_enable (lead_accept_enable),
    .lookup_enable      (lookup_enable),
    .drain_start        (drain_start),
    .drain_half         (drain_half),
    .drain_count        (drain_count),
    .drain_active       (drain_active),
    .drain_done         (drain_done),
    .drain_idle         (drain_idle),
    .discard            (discard),
    .sweep_start        (sweep_start),
    .sweep_discard      (sweep_discard),
    .sweep_busy         (sweep_busy),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .flush_merge        (flush_merge),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .core_cut           (core_cut),
    .core_commit        (core_commit),
    .core_rollback      (core_rollback),
    .ready              (ready),
    .flush_busy         (flush_busy),
    .flush_rolled_back  (flush_rolled_back),
    .bist_active        (bist_active),
    .bist_held          (bist_held),
    .bist_report        (bist_report),
    .count_rollback     (count_rollback),
    .count_early_end    (count_early_end),
    .count_timeout      (count_timeout),
    .count_commit       (count_commit)
  );

  // ----------------------------------------------------------------------
  // Drain and AXI master
  // ----------------------------------------------------------------------

  rlb_drain u_drain (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .start               (drain_start),
    .start_half          (drain_half),
    .start_count         (drain_count),
    .active              (drain_active),
    .done                (drain_done),
    .block_next          (block_next),
    .issue               (drain_issue),
    .issue_half          (drain_issue_half),
    .issue_banks         (drain_banks),
    .issue_row           (drain_row),
    .decoded             (decoded),
    .decoded_single      (decoded_single),
    .decoded_double      (decoded_double),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .inval_valid         (inval_valid),
    .inval_way           (inval_way),
    .inval_set           (inval_set),
    .inval_room          (inval_room),
    .inval_idle          (inval_idle),
    .fatal               (fatal),
    .idle                (drain_idle),
    .count_corrected     (drain_corrected),
    .count_uncorrectable (drain_uncorrectable),
    .count_axi_error     (count_axi_error)
  );

  // ----------------------------------------------------------------------
  // Error counts with several sources
  // ----------------------------------------------------------------------

  rlb_event_count u_count_corrected (
    .clk    (clk),
    .rst_n  (reset_n),
    .events (3'(lookup_corrected) + 3'(drain_corrected) + 3'(store_corrected)),
    .pulse  (count_corrected)
  );

  rlb_event_count u_count_uncorrectable (
    .clk    (clk),
    .rst_n  (reset_n),
    .events (3'(lookup_uncorrectable) + 3'(drain_uncorrectable) + 3'(store_uncorrectable)),
    .pulse  (count_uncorrectable)
  );

  rlb_event_count u_count_index_error (
    .clk    (clk),
    .rst_n  (reset_n),
    .events (3'(lookup_index_error) + 3'(store_index_error)),
    .pulse  (count_index_error)
  );

  // ----------------------------------------------------------------------
  // APB and registers
  // ----------------------------------------------------------------------

  rlb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata)
  );

  rlb_regs u_regs (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .req                 (req),
    .req_write           (req_write),
    .req_index           (req_index),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_rdata           (ack_rdata),
    .ready_for_apb       (ready),
    .interval_length     (interval_length),
    .watchdog_limit      (watchdog_limit),
    .inject_bit_a        (inject_bit_a),
    .inject_enable_a     (inject_enable_a),
    .inject_bit_b        (inject_bit_b),
    .inject_enable_b     (inject_enable_b),
    .inject_armed        (inject_armed),
    .inject_consumed     (inject_consumed),
    .flush_request       (flush_request),
    .bist_request        (bist_request),
    .status_ready        (ready),
    .flush_busy          (flush_busy),
    .flush_rolled_back   (flush_rolled_back),
    .bist_busy           (bist_active | bist_held),
    .bist_done           (bist_done & bist_report),
    .bist_pass           (bist_pass & bist_report),
    .fatal               (fatal),
    .bist_fail           (bist_fail & {12{bist_report}}),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_index_error   (count_index_error),
    .count_rollback      (count_rollback),
    .count_early_end     (count_early_end),
    .count_axi_error     (count_axi_error),
    .count_timeout       (count_timeout),
    .count_commit        (count_commit)
  );

  // ----------------------------------------------------------------------
  // Memory test
  // ----------------------------------------------------------------------

  rlb_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .bist_en      (bist_en),
    .log_ce       (bist_log_ce),
    .log_we       (bist_log_we),
    .log_addr     (bist_log_addr),
    .log_wdata    (bist_log_wdata),
    .idx_rd_ce    (bist_idx_rd_ce),
    .idx_rd_addr  (bist_idx_rd_addr),
    .idx_wr_ce    (bist_idx_wr_ce),
    .idx_wr_addr  (bist_idx_wr_addr),
    .idx_wr_data  (bist_idx_wr_data),
    .capture      (bist_capture),
    .compare      (bist_compare),
    .expected     (bist_expected),
    .log_mismatch (bist_log_mismatch),
    .idx_mismatch (bist_idx_mismatch)
  );

endmodule
