// ----------------------------------------------------------------------
// tb_drain_stop.sv   Unit bench of the drain's stop against CTRL writes
// ----------------------------------------------------------------------

// The drain drives FATAL of the register file, as in the block, so the
// edge that takes a write response and the edge that sets FATAL are the
// RTL's own. The bench drives the pclk side's handshake on clk and holds
// ready_for_apb low until the cycle in which the write must be performed.

module tb_drain_stop;

  logic         clk;
  logic         rst_n;

  logic         start;
  logic [10:0]  start_count;
  logic         active;
  logic         done;
  logic         block_next;
  logic         issue;
  logic         issue_half;
  logic [1:0]   issue_banks;
  logic [8:0]   issue_row;
  logic [411:0] decoded;
  logic [3:0]   decoded_double;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic [63:0]  m_axi_wdata;
  logic [7:0]   m_axi_wstrb;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         inval_valid;
  logic [1:0]   inval_way;
  logic [8:0]   inval_set;
  logic [1:0]   fatal;
  logic         idle;
  logic [1:0]   count_corrected;
  logic [1:0]   count_uncorrectable;
  logic         count_axi_error;

  logic         req;
  logic         req_write;
  logic [3:0]   req_index;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ready_for_apb;
  logic [15:0]  interval_length;
  logic [15:0]  watchdog_limit;
  logic [6:0]   inject_bit_a;
  logic         inject_enable_a;
  logic [6:0]   inject_bit_b;
  logic         inject_enable_b;
  logic         inject_armed;
  logic         flush_request;
  logic         bist_request;

  int passed;
  int failed;

  rlb_drain u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .start               (start),
    .start_half          (1'b0),
    .start_count         (start_count),
    .active              (active),
    .done                (done),
    .block_next          (block_next),
    .issue               (issue),
    .issue_half          (issue_half),
    .issue_banks         (issue_banks),
    .issue_row           (issue_row),
    .decoded             (decoded),
    .decoded_single      (4'b0000),
    .decoded_double      (decoded_double),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (1'b1),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (1'b1),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .inval_valid         (inval_valid),
    .inval_way           (inval_way),
    .inval_set           (inval_set),
    .inval_room          (1'b1),
    .inval_idle          (1'b1),
    .fatal               (fatal),
    .idle                (idle),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_axi_error     (count_axi_error)
  );

  rlb_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .req                 (req),
    .req_write           (req_write),
    .req_index           (req_index),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_rdata           (ack_rdata),
    .ready_for_apb       (ready_for_apb),
    .interval_length     (interval_length),
    .watchdog_limit      (watchdog_limit),
    .inject_bit_a        (inject_bit_a),
    .inject_enable_a     (inject_enable_a),
    .inject_bit_b        (inject_bit_b),
    .inject_enable_b     (inject_enable_b),
    .inject_armed        (inject_armed),
    .inject_consumed     (1'b0),
    .flush_request       (flush_request),
    .bist_request        (bist_request),
    .status_ready        (1'b1),
    .flush_busy          (1'b0),
    .flush_rolled_back   (1'b0),
    .bist_busy           (1'b0),
    .bist_done           (1'b0),
    .bist_pass           (1'b0),
    .fatal               (fatal),
    .bist_fail           (12'd0),
    .count_corrected     (|count_corrected),
    .count_uncorrectable (|count_uncorrectable),
    .count_index_error   (1'b0),
    .count_rollback      (1'b0),
    .count_early_end     (1'b0),
    .count_axi_error     (count_axi_error),
    .count_timeout       (1'b0),
    .count_commit        (1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #4.167 clk = ~clk;
  end

  // Every entry the same clean word: strobe FF, way 0, one address
  always_comb begin
    for (int k = 0; k < 4; k++)
      decoded[103 * k +: 103] = {2'd0, 8'hFF, 29'h0012_3456, 64'hA5A5_0000_0000_5A5A};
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
  // Monitor
  // ----------------------------------------------------------------------

  // Each event is numbered by the clk edge that ends its cycle
  longint edge_count;
  longint response_cycle;
  longint perform_cycle;
  longint fatal_cycle;
  longint both_cycle;
  int     pulses;
  int     sends;
  logic [1:0] fatal_seen;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (m_axi_bvalid && m_axi_bready && m_axi_bresp[1] && response_cycle < 0)
        response_cycle = edge_count;
      if (u_regs.write_access && u_regs.access_index == 4'd1 && perform_cycle < 0)
        perform_cycle = edge_count;
      if (fatal != 2'd0 && fatal_cycle < 0) begin
        fatal_cycle = edge_count;
        fatal_seen  = fatal;
      end
      if (fatal_cycle >= 0)
        check(fatal == fatal_seen && fatal != 2'd3, $sformatf("FATAL stays %0d", fatal_seen));
      if (u_drain.stop_bad && u_drain.response && u_drain.response_code[1] && both_cycle < 0)
        both_cycle = edge_count;
      if (flush_request || bist_request)
        pulses++;
      if (m_axi_awvalid)
        sends++;
    end
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  task automatic reset_all();
    rst_n          = 1'b0;
    start          = 1'b0;
    start_count    = '0;
    block_next     = 1'b0;
    decoded_double = 4'b0000;
    m_axi_bvalid   = 1'b0;
    m_axi_bresp    = 2'd0;
    req            = 1'b0;
    req_write      = 1'b0;
    req_index      = 4'd0;
    req_wdata      = '0;
    ready_for_apb  = 1'b1;
    response_cycle = -1;
    perform_cycle  = -1;
    fatal_cycle    = -1;
    both_cycle     = -1;
    pulses         = 0;
    sends          = 0;
    fatal_seen     = 2'd0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic drain_start(input int entries);
    @(negedge clk);
    start       = 1'b1;
    start_count = 11'(entries);
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic handshake(input bit write, input logic [3:0] index, input logic [31:0] data,
                           output logic [31:0] value);
    @(negedge clk);
    req_write = write;
    req_index = index;
    req_wdata = data;
    req       = 1'b1;
    wait (ack);
    value = ack_rdata;
    @(negedge clk);
    req = 1'b0;
    wait (!ack);
  endtask

  task automatic read_register(input logic [3:0] index, output logic [31:0] value);
    handshake(1'b0, index, 32'h0, value);
  endtask

  // ----------------------------------------------------------------------
  // A CTRL write against an AXI error response
  // ----------------------------------------------------------------------

  // Four writes are outstanding when the error answers the first. The
  // write's request waits synchronized until ready_for_apb rises, which
  // places the cycle in which it is performed offset cycles after the
  // cycle that ends on the response's taking edge.
  task automatic write_at_response(input logic [1:0] request, input int offset);
    logic [31:0] value;
    bit          taken;
    string       name;
    reset_all();
    drain_start(4);
    wait (sends == 4);
    repeat (10) @(posedge clk);
    ready_for_apb = 1'b0;
    @(negedge clk);
    req_write = 1'b1;
    req_index = 4'd1;
    req_wdata = {30'd0, request};
    req       = 1'b1;
    wait (u_regs.req_sync);
    repeat (2) @(posedge clk);
    fork
      begin
        repeat (2) @(posedge clk);
        #0.5;
        m_axi_bvalid = 1'b1;
        m_axi_bresp  = 2'd2;
        @(posedge clk);
        #0.5;
        m_axi_bvalid = 1'b0;
        m_axi_bresp  = 2'd0;
      end
      begin
        repeat (1 + offset) @(posedge clk);
        #0.5;
        ready_for_apb = 1'b1;
      end
    join
    wait (ack);
    @(negedge clk);
    req = 1'b0;
    wait (!ack);
    repeat (4) @(posedge clk);

    taken = offset <= 1;
    name  = $sformatf("CTRL %0d performed %0d cycles after the cycle ending on the edge that takes SLVERR",
                      request, offset);
    check(perform_cycle - response_cycle == offset,
          $sformatf("%s: performed in cycle %0d, response taken at the end of cycle %0d", name, perform_cycle,
                    response_cycle));
    check(fatal_cycle == response_cycle + 2,
          $sformatf("%s: FATAL seen from cycle %0d, response at %0d", name, fatal_cycle, response_cycle));
    check(pulses == (taken ? 1 : 0),
          $sformatf("%s: %0d request pulses, expected it %s", name, pulses, taken ? "taken" : "refused"));
    read_register(4'd2, value);
    check(value[9:8] == 2'd2, $sformatf("%s: STATUS.FATAL %0d", name, value[9:8]));
    $display("case %s: %s, performed in cycle %0d, response taken at the end of cycle %0d, FATAL from cycle %0d",
             name, pulses != 0 ? "taken" : "refused", perform_cycle, response_cycle, fatal_cycle);
  endtask

  // ----------------------------------------------------------------------
  // Both causes of a stop
  // ----------------------------------------------------------------------

  // Entries 0 to 3 are sent and held outstanding. The read of the row of
  // entries 4 and 5, with entry 4 uncorrectable, is held back by
  // block_next and released so that entry 4 reaches the head of the
  // buffer in the cycle after the edge that takes the error response
  // (lag 0). A lag of -1 takes the response an edge earlier, +1 an edge
  // later. The drain's stop_bad and its registered response are sampled
  // on the stop's edge to show that both causes met there.
  task automatic both_causes(input int lag);
    logic [31:0] value;
    logic [31:0] axi_errors;
    logic [31:0] uncorrectable;
    logic [1:0]  expected;
    int          issued;
    string       name;
    reset_all();
    block_next = 1'b0;
    issued     = 0;
    fork
      drain_start(6);
      begin
        while (issued < 2) begin
          @(posedge clk);
          if (issue)
            issued++;
        end
        #1 block_next = 1'b1;
      end
    join
    wait (sends == 4);
    repeat (10) @(posedge clk);
    check(u_drain.buffer_count == 0, "buffer empty before the uncorrectable row");
    decoded_double = 4'b0001;

    // row read in cycle t, entry 4 in the buffer from cycle t + 5
    @(negedge clk);
    block_next = 1'b0;
    fork
      begin
        @(posedge clk);
        #1 block_next = 1'b1;
      end
      begin
        repeat (4 + lag) @(posedge clk);
        #0.5;
        m_axi_bvalid = 1'b1;
        m_axi_bresp  = 2'd2;
        @(posedge clk);
        #0.5;
        m_axi_bvalid = 1'b0;
        m_axi_bresp  = 2'd0;
      end
    join
    repeat (10) @(posedge clk);

    expected = lag < 0 ? 2'd2 : 2'd1;
    name = lag == 0 ? "uncorrectable head and SLVERR on one edge"
                    : $sformatf("SLVERR taken %0d edge %s the uncorrectable head", lag < 0 ? -lag : lag,
                                lag < 0 ? "before" : "after");
    if (lag == 0)
      check(both_cycle >= 0 && both_cycle + 1 == fatal_cycle,
            $sformatf("%s: both causes in cycle %0d, FATAL from cycle %0d", name, both_cycle, fatal_cycle));
    check(fatal_seen == expected, $sformatf("%s: FATAL %0d, expected %0d", name, fatal_seen, expected));
    read_register(4'd2, value);
    read_register(4'd13, axi_errors);
    read_register(4'd9, uncorrectable);
    check(value[9:8] == expected && axi_errors == 1,
          $sformatf("%s: STATUS %h, AXI_ERR %0d", name, value, axi_errors));
    $display("case %s: FATAL %0d from cycle %0d, STATUS %h, AXI_ERR %0d, UNCORRECT %0d", name, fatal_seen,
             fatal_cycle, value, axi_errors, uncorrectable);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    passed     = 0;
    failed     = 0;
    edge_count = 0;

    for (int request = 1; request <= 3; request++)
      for (int offset = -1; offset <= 2; offset++)
        write_at_response(2'(request), offset);

    for (int lag = -1; lag <= 1; lag++)
      both_causes(lag);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_drain_stop failed");
    end
    $finish;
  end

  // Limit in clk cycles, about twice the bench's own length (ends after 758)
  unit_limit #(.BENCH("tb_drain_stop"), .CYCLES(2000), .PERIOD_NS(8.334)) u_limit ();

endmodule
