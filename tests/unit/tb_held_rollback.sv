// ----------------------------------------------------------------------
// tb_held_rollback.sv   Held request against a short watchdog
// ----------------------------------------------------------------------

// The interval unit runs alone. The bench stands in for the index
// (clear and sweep), the BIST unit and an idle lead, and offers checker
// stores that the lead has not made, so a short WATCHDOG can expire again
// in the first cycle after a sweep. The cycle of that expiry is taken as
// observed, and at least one case of each request kind must meet it.

module tb_held_rollback;

  localparam int SWEEP_CYCLES = 518;
  localparam int CLEAR_CYCLES = 513;
  localparam int MARCH_CYCLES = 64;
  localparam int DONE_LIMIT   = 64;

  logic         clk;
  logic         rst_n;

  logic [15:0]  watchdog_limit;
  logic         flush_request;
  logic         bist_request;
  logic         core_chk_valid;
  logic         chk_out_valid;
  logic         chk_port_ready;
  logic         chk_accept_enable;
  logic         chk_fold;
  logic         chk_restart;
  logic         open_valid;
  logic         open_half;
  logic [10:0]  alloc_count;
  logic         first_store;
  logic         young_half;
  logic         store_enable;
  logic         lead_accept_enable;
  logic         lookup_enable;
  logic         drain_start;
  logic         drain_half;
  logic [10:0]  drain_count;
  logic         discard;
  logic         sweep_start;
  logic [1:0]   sweep_discard;
  logic         sweep_busy;
  logic         clear_start;
  logic         clear_busy;
  logic         flush_merge;
  logic         bist_start;
  logic         bist_busy;
  logic         core_cut;
  logic         core_commit;
  logic         core_rollback;
  logic         ready;
  logic         flush_busy;
  logic         flush_rolled_back;
  logic         bist_active;
  logic         bist_held;
  logic         bist_report;
  logic         count_rollback;
  logic         count_early_end;
  logic         count_timeout;
  logic         count_commit;

  int passed;
  int failed;

  rlb_interval u_interval (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .interval_length    (16'd4),
    .watchdog_limit     (watchdog_limit),
    .flush_request      (flush_request),
    .bist_request       (bist_request),
    .place              (1'b0),
    .place_new          (1'b0),
    .early_end          (1'b0),
    .write_done         (1'b0),
    .write_half         (1'b0),
    .fold_valid         (1'b0),
    .fold_half          (1'b0),
    .lead_signature     (32'hFFFF_FFFF),
    .staging_empty      (1'b1),
    .staging_room       (1'b1),
    .lead_out_valid     (1'b0),
    .log_busy           (1'b0),
    .lookup_busy        (1'b0),
    .core_chk_valid     (core_chk_valid),
    .chk_out_valid      (chk_out_valid),
    .chk_port_ready     (chk_port_ready),
    .chk_signature      (32'hFFFF_FFFF),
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
    .drain_active       (1'b0),
    .drain_done         (1'b0),
    .drain_idle         (1'b1),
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

  // The unit's normal mode. The lookup enable gave it alone until the
  // rollback term and the BIST request flag joined it, so it is read
  // inside the unit.
  wire ports_open = u_interval.normal;

  initial begin
    clk = 1'b0;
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
  // Index, BIST unit and checker port
  // ----------------------------------------------------------------------

  int sweep_left;
  int clear_left;
  int march_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_left <= 0;
      clear_busy <= 1'b1;
      clear_left <= CLEAR_CYCLES;
      bist_busy  <= 1'b0;
      march_left <= 0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        sweep_left <= SWEEP_CYCLES;
      end else if (sweep_left > 1) begin
        sweep_left <= sweep_left - 1;
      end else begin
        sweep_busy <= 1'b0;
        sweep_left <= 0;
      end
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_left <= CLEAR_CYCLES;
      end else if (clear_left > 1) begin
        clear_left <= clear_left - 1;
      end else begin
        clear_busy <= 1'b0;
        clear_left <= 0;
      end
      if (bist_start) begin
        bist_busy  <= 1'b1;
        march_left <= MARCH_CYCLES;
      end else if (march_left > 1) begin
        march_left <= march_left - 1;
      end else begin
        bist_busy  <= 1'b0;
        march_left <= 0;
      end
    end
  end

  // Store port of the checker: registered ready, one store a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_port_ready <= 1'b0;
      chk_out_valid  <= 1'b0;
    end else begin
      chk_port_ready <= chk_accept_enable;
      chk_out_valid  <= core_chk_valid & chk_port_ready;
    end
  end

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  // Events are numbered by the clk edge that ends their cycle. A release
  // is the first cycle with the ports enabled after a sweep.
  longint edge_count;
  longint pulse_cycle;
  longint release_cycle [$];
  longint rollback_cycle [$];
  longint timeout_cycle [$];
  longint bist_start_cycle;
  longint busy_fall_cycle;
  longint bist_fall_cycle;
  bit     watching;
  bit     request_is_bist;
  bit     after_sweep;
  bit     rolled_back_seen;
  bit     accepted_after_start;
  bit     report_while_taken;
  longint enabled_cycle [$];

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (sweep_busy)
        after_sweep = 1'b1;
      if (ports_open && after_sweep) begin
        release_cycle.push_back(edge_count);
        after_sweep = 1'b0;
      end
      if (count_rollback) begin
        rollback_cycle.push_back(edge_count);
        check(ports_open, $sformatf("rollback acted on in cycle %0d while the ports are held", edge_count));
      end
      if (count_timeout)
        timeout_cycle.push_back(edge_count);
      if (watching && edge_count > pulse_cycle) begin
        if (flush_rolled_back)
          rolled_back_seen = 1'b1;
        if (busy_fall_cycle < 0 && !flush_busy)
          busy_fall_cycle = edge_count;
        if (request_is_bist && bist_fall_cycle < 0 && !(bist_active || bist_held))
          bist_fall_cycle = edge_count;
        if (bist_start && bist_start_cycle < 0)
          bist_start_cycle = edge_count;
        if (request_is_bist && bist_start_cycle < 0 && bist_report)
          report_while_taken = 1'b1;
        if (lead_accept_enable && ports_open && busy_fall_cycle < 0)
          enabled_cycle.push_back(edge_count);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  task automatic reset_all(input logic [15:0] limit);
    rst_n          = 1'b0;
    watchdog_limit = limit;
    flush_request  = 1'b0;
    bist_request   = 1'b0;
    core_chk_valid = 1'b0;
    watching       = 1'b0;
    after_sweep    = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (ready && ports_open);
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse(input bit is_bist);
    @(negedge clk);
    flush_request = !is_bist;
    bist_request  = is_bist;
    pulse_cycle   = edge_count + 1;
    @(negedge clk);
    flush_request = 1'b0;
    bist_request  = 1'b0;
  endtask

  // A BIST request run to its end first, so that the held request has a
  // BIST result to clear
  task automatic bist_before();
    pulse(1'b1);
    wait (bist_start);
    wait (!bist_active && ports_open);
    repeat (4) @(posedge clk);
    check(bist_report, "BIST result shown after the first BIST request");
  endtask

  // ----------------------------------------------------------------------
  // One case
  // ----------------------------------------------------------------------

  // The first expiry is made by a refused checker store. The request is
  // pulsed at one of four places: the cycle in which that expiry is acted
  // on, the first cycle of its wait, the middle of its sweep or the last
  // cycle before the release. The checker keeps offering until holds
  // releases have met a further rollback, or until one has not.
  typedef enum int {AT_ACTED_ON, AT_WAIT, AT_SWEEP, AT_LAST_HELD} place_t;

  int further_cases [2];

  task automatic held_case(input bit is_bist, input logic [15:0] limit, input place_t place, input int holds);
    string name;
    int    further;
    int    last;
    int    enabled;
    longint start;
    reset_all(limit);
    if (is_bist)
      bist_before();

    release_cycle.delete();
    rollback_cycle.delete();
    timeout_cycle.delete();
    bist_start_cycle     = -1;
    busy_fall_cycle      = -1;
    bist_fall_cycle      = -1;
    rolled_back_seen     = 1'b0;
    report_while_taken   = 1'b0;
    enabled_cycle.delete();
    request_is_bist      = is_bist;
    pulse_cycle          = 1 << 30;

    // First expiry, and the pulse placed against it
    @(negedge clk);
    core_chk_valid = 1'b1;
    case (place)
      AT_ACTED_ON: begin
        while (!count_rollback) @(negedge clk);
        flush_request = !is_bist;
        bist_request  = is_bist;
        pulse_cycle   = edge_count + 1;
        @(negedge clk);
        flush_request = 1'b0;
        bist_request  = 1'b0;
      end
      AT_WAIT: begin
        wait (core_rollback);
        pulse(is_bist);
      end
      AT_SWEEP: begin
        wait (sweep_busy);
        repeat (SWEEP_CYCLES / 2) @(posedge clk);
        pulse(is_bist);
      end
      default: begin
        wait (sweep_busy);
        @(negedge clk);
        while (sweep_busy || ports_open) @(negedge clk);
        flush_request = !is_bist;
        bist_request  = is_bist;
        pulse_cycle   = edge_count + 1;
        @(negedge clk);
        flush_request = 1'b0;
        bist_request  = 1'b0;
      end
    endcase
    watching = 1'b1;

    // Releases until one passes without a rollback in its cycle
    further = 0;
    forever begin
      wait (release_cycle.size() == further + 1);
      repeat (2) @(posedge clk);
      last = release_cycle[further];
      if (rollback_cycle.size() != 0 && rollback_cycle[$] == last) begin
        further++;
        if (further >= holds) begin
          @(negedge clk);
          core_chk_valid = 1'b0;
        end
      end else begin
        break;
      end
    end
    @(negedge clk);
    core_chk_valid = 1'b0;
    start = release_cycle[further];

    // Completion
    if (is_bist)
      wait (bist_fall_cycle >= 0 || edge_count > start + MARCH_CYCLES + CLEAR_CYCLES + DONE_LIMIT);
    else
      wait (busy_fall_cycle >= 0 || edge_count > start + DONE_LIMIT);
    repeat (4) @(posedge clk);
    watching = 1'b0;

    name = $sformatf("%s pulsed %s, WATCHDOG %0d", is_bist ? "BIST" : "flush",
                     place == AT_ACTED_ON ? "in the acted-on cycle" : place == AT_WAIT ? "in the wait"
                     : place == AT_SWEEP ? "in the sweep" : "in the last held cycle", limit);

    // Each release met by a rollback in its own cycle holds the request
    // again. The rollback is a watchdog expiry, and no other is acted on.
    for (int k = 0; k < further; k++)
      check(timeout_cycle.size() > k + 1 && timeout_cycle[k + 1] == release_cycle[k],
            $sformatf("%s: rollback in release cycle %0d counted as a timeout", name, release_cycle[k]));
    check(rollback_cycle.size() == further + 1,
          $sformatf("%s: %0d rollbacks, expected %0d", name, rollback_cycle.size(), further + 1));

    // The request starts at the last release and completes after it
    check(busy_fall_cycle > start,
          $sformatf("%s: FLUSH_BUSY fell in cycle %0d, before the request started in cycle %0d", name,
                    busy_fall_cycle, start));
    check(busy_fall_cycle >= 0 && busy_fall_cycle <= start + DONE_LIMIT,
          $sformatf("%s: FLUSH_BUSY still high %0d cycles after the start", name, DONE_LIMIT));
    check(!rolled_back_seen, $sformatf("%s: FLUSH_ROLLED_BACK set by a rollback ordered ahead", name));
    enabled = 0;
    foreach (enabled_cycle[k])
      if (enabled_cycle[k] >= start)
        enabled++;
    check(enabled <= 1, $sformatf("%s: lead port enabled in %0d cycles after the start", name, enabled));
    if (is_bist) begin
      check(bist_start_cycle > start,
            $sformatf("%s: BIST started in cycle %0d, the request in cycle %0d", name, bist_start_cycle, start));
      check(bist_fall_cycle > bist_start_cycle + MARCH_CYCLES,
            $sformatf("%s: BIST_BUSY fell in cycle %0d, before its march and clear", name, bist_fall_cycle));
      check(!report_while_taken, $sformatf("%s: BIST result shown while the request was taken", name));
    end
    further_cases[is_bist] += further;
    $display("case %s: %0d further rollbacks in a release cycle, started in cycle %0d, FLUSH_BUSY fell in cycle %0d",
             name, further, start, busy_fall_cycle);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    passed        = 0;
    failed        = 0;
    edge_count    = 0;
    further_cases = '{0, 0};

    for (int kind = 0; kind < 2; kind++)
      for (int limit = 1; limit <= 3; limit++)
        for (int place = AT_ACTED_ON; place <= AT_LAST_HELD; place++)
          held_case(kind[0], 16'(limit), place_t'(place), 1);
    held_case(1'b0, 16'd1, AT_SWEEP, 2);
    held_case(1'b1, 16'd1, AT_SWEEP, 2);

    // The bench is void unless the case of the review was reached
    check(further_cases[0] != 0, "flush: no further rollback met a release");
    check(further_cases[1] != 0, "BIST: no further rollback met a release");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_held_rollback failed");
    end
    $finish;
  end

  // Limit in clk cycles, about twice the bench's own length (ends after 49348)
  unit_limit #(.BENCH("tb_held_rollback"), .CYCLES(100000), .PERIOD_NS(8.334)) u_limit ();

endmodule
