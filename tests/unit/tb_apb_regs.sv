// ----------------------------------------------------------------------
// tb_apb_regs.sv   Unit bench of the APB slave and register file
// ----------------------------------------------------------------------

module tb_apb_regs;

  logic        pclk;
  logic        presetn;
  logic        clk;
  logic        rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ready_for_apb;

  logic [15:0] interval_length;
  logic [15:0] watchdog_limit;
  logic [6:0]  inject_bit_a;
  logic        inject_enable_a;
  logic [6:0]  inject_bit_b;
  logic        inject_enable_b;
  logic        inject_armed;
  logic        inject_consumed;
  logic        flush_request;
  logic        bist_request;
  logic        status_ready;
  logic        flush_busy;
  logic        flush_rolled_back;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [1:0]  fatal;
  logic [11:0] bist_fail;
  logic [7:0]  increment;

  // The expected ID comes from +id= (eight hexadecimal digits), which the
  // run passes; without a readable value the bench ends at its start.
  logic [31:0] ID_VALUE;

  initial begin
    string id_text;
    bit    id_read;
    id_read = $value$plusargs("id=%s", id_text) && id_text.len() == 8;
    for (int k = 0; id_read && k < 8; k++)
      id_read = (id_text[k] >= "0" && id_text[k] <= "9") || (id_text[k] >= "a" && id_text[k] <= "f")
                || (id_text[k] >= "A" && id_text[k] <= "F");
    if (!id_read) begin
      $display("FAIL tb_apb_regs: no expected ID, +id= must give eight hexadecimal digits");
      $fatal(1, "tb_apb_regs failed");
    end
    ID_VALUE = id_text.atohex();
  end

  int passed;
  int failed;

  rlb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (1'b0),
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
    .inject_consumed     (inject_consumed),
    .flush_request       (flush_request),
    .bist_request        (bist_request),
    .status_ready        (status_ready),
    .flush_busy          (flush_busy),
    .flush_rolled_back   (flush_rolled_back),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .fatal               (fatal),
    .bist_fail           (bist_fail),
    .count_corrected     (increment[0]),
    .count_uncorrectable (increment[1]),
    .count_index_error   (increment[2]),
    .count_rollback      (increment[3]),
    .count_early_end     (increment[4]),
    .count_axi_error     (increment[5]),
    .count_timeout       (increment[6]),
    .count_commit        (increment[7])
  );

  // Unrelated clocks, 40 MHz and about 120 MHz
  initial begin
    pclk = 1'b0;
    forever #12.5 pclk = ~pclk;
  end

  initial begin
    clk = 1'b0;
    #3.1;
    forever #4.167 clk = ~clk;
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
  // APB master
  // ----------------------------------------------------------------------

  logic [31:0] read_value;
  logic        error_value;
  int          wait_cycles;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input int limit);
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
    wait_cycles = 0;
    @(posedge pclk);
    while (!apb_pready && wait_cycles < limit) begin
      wait_cycles++;
      @(posedge pclk);
    end
    read_value  = apb_prdata;
    error_value = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata, 100);
    check(wait_cycles < 100 && !error_value, $sformatf("write %h completes", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    apb_access(1'b0, addr, 32'h0, 100);
    check(wait_cycles < 100 && !error_value && read_value == expected,
          $sformatf("read %h gave %h, expected %h", addr, read_value, expected));
  endtask

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------

  int flush_pulses;
  int bist_pulses;
  int clear_meets;
  int requests;

  // Set while an access that needs the clk side must not complete
  logic clk_side_closed;

  always @(posedge pclk) begin
    if (apb_pready) begin
      check(apb_psel && apb_penable, "pready only in an access phase");
      check(!clk_side_closed, "no completion while the clk side is closed");
    end
  end

  always @(posedge req) begin
    requests++;
  end

  always @(posedge clk) begin
    if (flush_request) begin
      flush_pulses++;
    end
    if (bist_request) begin
      bist_pulses++;
    end
  end

  // A clear and an increment in the same cycle must leave zero
  always @(posedge clk) begin
    if (u_regs.write_access && u_regs.access_index == 4'd8 && increment[0]) begin
      clear_meets++;
      #0.5;
      check(u_regs.counts[0] == 16'd0, "clear wins over increment");
    end
  end

  // A CTRL write with FATAL rising at the edge that ends the cycle in
  // which the write is performed (late), or at the edge that starts it
  task automatic ctrl_write_at_stop(input logic [31:0] wdata, input logic [1:0] cause, input bit late);
    fatal = 2'd0;
    fork
      write_ok(12'h004, wdata);
      begin
        do
          @(posedge clk);
        while (!(u_regs.capture && req_write && req_index == 4'd1));
        if (late)
          @(posedge clk);
        #0.5;
        fatal = cause;
      end
    join
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse(input int counter, input int times);
    for (int step = 0; step < times; step++) begin
      @(negedge clk);
      increment[counter] = 1'b1;
      @(negedge clk);
      increment[counter] = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  logic [31:0] value;
  logic [15:0] model_interval;
  logic [15:0] model_watchdog;
  logic [16:0] model_inject;
  int          start_requests;
  int          start_flush;
  int          start_bist;

  initial begin
    passed            = 0;
    failed            = 0;
    flush_pulses      = 0;
    bist_pulses       = 0;
    clear_meets       = 0;
    requests          = 0;
    presetn           = 1'b0;
    rst_n             = 1'b0;
    ready_for_apb     = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    inject_consumed   = 1'b0;
    status_ready      = 1'b0;
    flush_busy        = 1'b0;
    flush_rolled_back = 1'b0;
    bist_busy         = 1'b0;
    bist_done         = 1'b0;
    bist_pass         = 1'b0;
    fatal             = 2'd0;
    bist_fail         = 12'd0;
    increment         = 8'd0;
    clk_side_closed   = 1'b0;
    #40;
    check(!apb_pready, "pready low during presetn");
    #60;
    presetn = 1'b1;

    // ID is served while the clk side is in reset, the first access just
    // after presetn with a wait for the reset synchronizer
    read_expect(12'h000, ID_VALUE);
    read_expect(12'h000, ID_VALUE);
    check(wait_cycles == 0, "ID read without wait");

    // Accesses wait while the clk side is in reset and clearing
    clk_side_closed = 1'b1;
    fork
      apb_access(1'b0, 12'h00C, 32'h0, 1000);
      begin
        repeat (40) @(posedge pclk);
        rst_n = 1'b1;
        repeat (60) @(posedge clk);
        clk_side_closed = 1'b0;
        ready_for_apb   = 1'b1;
      end
    join
    check(wait_cycles > 40 && wait_cycles < 1000 && read_value == 32'd256, "access served after the clear");

    // Reset values
    read_expect(12'h00C, 32'd256);
    read_expect(12'h010, 32'd4096);
    read_expect(12'h014, 32'd0);
    read_expect(12'h004, 32'd0);
    for (int index = 8; index < 16; index++) begin
      read_expect(12'(4 * index), 32'd0);
    end
    check(interval_length == 16'd256 && watchdog_limit == 16'd4096, "reset configuration");

    // Addresses outside the map
    start_requests = requests;
    for (int trial = 0; trial < 5; trial++) begin
      case (trial)
        0:       value = 32'h018;
        1:       value = 32'h01C;
        2:       value = 32'h040;
        3:       value = 32'h7F0;
        default: value = 32'hFFC;
      endcase
      apb_access(trial[0], value[11:0], 32'hFFFF_FFFF, 10);
      check(error_value && wait_cycles == 0, $sformatf("pslverr at %h", value[11:0]));
    end
    check(requests == start_requests, "no handshake for unmapped addresses");
    read_expect(12'h00C, 32'd256);

    // Byte lanes of the address are ignored
    read_expect(12'h013, 32'd4096);

    // Read and write registers against a model
    model_interval = 16'd256;
    model_watchdog = 16'd4096;
    model_inject   = 17'd0;
    for (int trial = 0; trial < 60; trial++) begin
      value = $urandom;
      case ($urandom_range(0, 5))
        0: begin
          write_ok(12'h00C, value);
          model_interval = value[15:0];
        end
        1: begin
          write_ok(12'h010, value);
          model_watchdog = value[15:0];
        end
        2: begin
          write_ok(12'h014, value & 32'hFFFE_FFFF);
          model_inject = value[16:0] & 17'h0FFFF;
        end
        3: read_expect(12'h00C, {16'd0, (model_interval == 16'd0) ? 16'd1 : model_interval});
        4: read_expect(12'h010, {16'd0, model_watchdog});
        default: read_expect(12'h014, {15'd0, model_inject});
      endcase
      check(interval_length == model_interval && watchdog_limit == model_watchdog,
            "configuration outputs");
      check({inject_enable_b, inject_bit_b, inject_enable_a, inject_bit_a} == model_inject[15:0],
            "inject outputs");
    end

    // Interval length 0 reads as 1 and is output as written
    write_ok(12'h00C, 32'h0);
    read_expect(12'h00C, 32'd1);
    check(interval_length == 16'd0, "interval 0 output as written");

    // ARM and its clear
    write_ok(12'h014, 32'h0001_8A85);
    check(inject_armed && inject_bit_a == 7'h05 && inject_enable_a && inject_bit_b == 7'h0A
          && inject_enable_b, "inject fields");
    @(negedge clk);
    inject_consumed = 1'b1;
    @(negedge clk);
    inject_consumed = 1'b0;
    check(!inject_armed && inject_enable_a, "consume clears ARM only");
    read_expect(12'h014, 32'h0000_8A85);

    // Read-only registers
    write_ok(12'h008, 32'hFFFF_FFFF);
    write_ok(12'h000, 32'hFFFF_FFFF);
    read_expect(12'h000, ID_VALUE);
    check(flush_pulses == 0 && bist_pulses == 0, "no command from read-only writes");

    // Status fields
    status_ready      = 1'b1;
    flush_rolled_back = 1'b1;
    bist_done         = 1'b1;
    fatal             = 2'd2;
    bist_fail         = 12'hA53;
    read_expect(12'h008, 32'h0A53_0215);
    status_ready      = 1'b0;
    flush_rolled_back = 1'b0;
    bist_done         = 1'b0;
    flush_busy        = 1'b1;
    bist_busy         = 1'b1;
    bist_pass         = 1'b1;
    fatal             = 2'd1;
    bist_fail         = 12'h5AC;
    read_expect(12'h008, 32'h05AC_012A);
    bist_fail         = 12'h000;
    fatal             = 2'd0;
    bist_pass         = 1'b0;

    // Commands, ignored while busy
    write_ok(12'h004, 32'h1);
    write_ok(12'h004, 32'h2);
    check(flush_pulses == 0 && bist_pulses == 0, "commands ignored while busy");
    flush_busy = 1'b0;
    bist_busy  = 1'b0;
    write_ok(12'h004, 32'h1);
    repeat (4) @(posedge clk);
    check(flush_pulses == 1 && bist_pulses == 0, "one flush pulse");
    write_ok(12'h004, 32'h2);
    repeat (4) @(posedge clk);
    check(flush_pulses == 1 && bist_pulses == 1, "one BIST pulse");

    // Commands refused while FATAL is set
    for (int cause = 1; cause <= 2; cause++) begin
      fatal = 2'(cause);
      for (int request = 1; request <= 3; request++) begin
        start_flush = flush_pulses;
        start_bist  = bist_pulses;
        write_ok(12'h004, 32'(request));
        repeat (4) @(posedge clk);
        check(flush_pulses == start_flush && bist_pulses == start_bist,
              $sformatf("CTRL %0d refused with FATAL %0d", request, cause));
      end
    end

    // FATAL set at the end of the write's cycle, then one cycle earlier
    for (int request = 1; request <= 3; request++) begin
      start_flush = flush_pulses;
      start_bist  = bist_pulses;
      ctrl_write_at_stop(32'(request), 2'(request == 2 ? 1 : 2), 1'b1);
      check(flush_pulses == start_flush + request % 2 && bist_pulses == start_bist + request / 2,
            $sformatf("CTRL %0d taken with FATAL set at the end of its cycle", request));
      start_flush = flush_pulses;
      start_bist  = bist_pulses;
      ctrl_write_at_stop(32'(request), 2'(request == 2 ? 2 : 1), 1'b0);
      check(flush_pulses == start_flush && bist_pulses == start_bist,
            $sformatf("CTRL %0d refused with FATAL set at the start of its cycle", request));
    end

    // FATAL cleared as by rst_n, the next write is taken
    fatal = 2'd0;
    start_flush = flush_pulses;
    write_ok(12'h004, 32'h1);
    repeat (4) @(posedge clk);
    check(flush_pulses == start_flush + 1, "CTRL 1 taken once FATAL is 0");

    // Counts, clear and saturation
    for (int counter = 0; counter < 8; counter++) begin
      pulse(counter, counter + 3);
    end
    for (int counter = 0; counter < 8; counter++) begin
      read_expect(12'(32 + 4 * counter), 32'(counter + 3));
    end
    for (int counter = 0; counter < 8; counter++) begin
      write_ok(12'(32 + 4 * counter), 32'h1234);
      read_expect(12'(32 + 4 * counter), 32'd0);
    end
    @(negedge clk);
    increment[5] = 1'b1;
    repeat (65540) @(negedge clk);
    increment[5] = 1'b0;
    read_expect(12'h034, 32'h0000_FFFF);
    write_ok(12'h034, 32'h0);
    read_expect(12'h034, 32'h0);

    // Clear against a steady increment
    @(negedge clk);
    increment[0] = 1'b1;
    write_ok(12'h020, 32'h0);
    increment[0] = 1'b0;
    check(clear_meets == 1, "clear met an increment");
    apb_access(1'b0, 12'h020, 32'h0, 100);
    check(read_value < 32'd40, "count restarted after the clear");

    // presetn alone in the middle of a handshake
    write_ok(12'h010, 32'h0000_0777);
    fork
      apb_access(1'b1, 12'h00C, 32'h0000_0042, 1000);
      begin
        @(posedge req);
        repeat (2) @(posedge clk);
        presetn = 1'b0;
      end
    join_any
    disable fork;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check(!apb_pready, "pready low during presetn alone");
    #100;
    presetn = 1'b1;
    read_expect(12'h010, 32'h0000_0777);
    read_expect(12'h010, 32'h0000_0777);
    write_ok(12'h00C, 32'h0000_0021);
    read_expect(12'h00C, 32'h0000_0021);

    // rst_n alone, a request in flight is served after the clear
    pulse(7, 5);
    fork
      apb_access(1'b0, 12'h00C, 32'h0, 1000);
      begin
        @(posedge req);
        #1;
        rst_n           = 1'b0;
        ready_for_apb   = 1'b0;
        #2;
        clk_side_closed = 1'b1;
        #200;
        rst_n = 1'b1;
        repeat (60) @(posedge clk);
        clk_side_closed = 1'b0;
        ready_for_apb   = 1'b1;
      end
    join
    check(wait_cycles < 1000 && read_value == 32'd256, "request served again after rst_n");
    read_expect(12'h03C, 32'd0);
    read_expect(12'h010, 32'd4096);

    // First access after presetn ends
    presetn = 1'b0;
    #50;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    read_expect(12'h010, 32'd4096);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_apb_regs failed");
    end
    $finish;
  end

  // Limit in clk cycles, about twice the bench's own length (ends after 69377)
  unit_limit #(.BENCH("tb_apb_regs"), .CYCLES(140000), .PERIOD_NS(8.334)) u_limit ();

endmodule
