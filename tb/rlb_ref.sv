// ----------------------------------------------------------------------
// rlb_ref.sv   Reference model and port checker of rlb
// ----------------------------------------------------------------------

module rlb_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        core_lead_valid,
  input  logic        core_lead_ready,
  input  logic [31:0] core_lead_addr,
  input  logic [63:0] core_lead_data,
  input  logic [7:0]  core_lead_strb,

  input  logic        core_chk_valid,
  input  logic        core_chk_ready,
  input  logic [31:0] core_chk_addr,
  input  logic [63:0] core_chk_data,
  input  logic [7:0]  core_chk_strb,

  input  logic        core_lkup_valid,
  input  logic        core_lkup_ready,
  input  logic [28:0] core_lkup_addr,
  input  logic        core_lkup_rsp_valid,
  input  logic [63:0] core_lkup_rsp_data,
  input  logic [7:0]  core_lkup_rsp_mask,
  input  logic        core_lkup_rsp_err,

  input  logic        core_cut,
  input  logic        core_commit,
  input  logic        core_rollback,

  input  logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  input  logic [31:0] m_axi_awaddr,
  input  logic [7:0]  m_axi_awlen,
  input  logic [2:0]  m_axi_awsize,
  input  logic [1:0]  m_axi_awburst,
  input  logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [63:0] m_axi_wdata,
  input  logic [7:0]  m_axi_wstrb,
  input  logic        m_axi_wlast,
  input  logic        m_axi_bvalid,
  input  logic        m_axi_bready,
  input  logic [1:0]  m_axi_bresp,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int          HALF_ENTRIES   = 1024;
  localparam int          CLEAR_CYCLES   = 512;
  localparam int          SWEEP_CYCLES   = 500;
  localparam int          SWEEP_LIMIT    = 600;
  localparam int          LOOKUP_LATENCY = 7;
  localparam int          MAX_OUTSTANDING = 8;
  localparam int          FATAL_LATENCY  = 16;
  localparam int          FREE_MARGIN    = 1024;
  localparam int          INTERVAL_WRITES = 64;
  localparam logic [27:0] STOP_FIXED     = 28'hFFF_033A;

  localparam int REG_CORRECTED  = 0;
  localparam int REG_UNCORRECT  = 1;
  localparam int REG_INDEX_ERR  = 2;
  localparam int REG_ROLLBACKS  = 3;
  localparam int REG_EARLY_ENDS = 4;
  localparam int REG_AXI_ERR    = 5;
  localparam int REG_TIMEOUTS   = 6;
  localparam int REG_COMMITS    = 7;
  localparam int COUNTS         = 8;

  // The expected ID comes from +id= (eight hexadecimal digits), which
  // every run passes. A run without a readable value ends at its start.
  logic [31:0] ID_VALUE;

  initial begin
    string id_text;
    bit    id_read;
    id_read = $value$plusargs("id=%s", id_text) && id_text.len() == 8;
    for (int k = 0; id_read && k < 8; k++)
      id_read = (id_text[k] >= "0" && id_text[k] <= "9") || (id_text[k] >= "a" && id_text[k] <= "f")
                || (id_text[k] >= "A" && id_text[k] <= "F");
    if (!id_read) begin
      $display("CHECK FAIL  cycle 0  reference model: no expected ID, +id= must give eight hexadecimal digits");
      $display("BENCH FAIL");
      $finish;
    end
    ID_VALUE = id_text.atohex();
  end

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  class store_rec;
    logic [28:0] dword;
    logic [63:0] data;
    logic [7:0]  strb;
    longint      accepted  = -1;
    longint      discarded = -1;
    longint      in_memory = -1;
    int          epoch;
    int          position;
  endclass

  class entry_rec;
    logic [28:0] dword;
    logic [63:0] data;
    logic [7:0]  strb;
    store_rec    members[$];
    bit          poisoned;
    bit          corrected;
    bit          skipped;
    int          interval;
    longint      w_time = -1;
  endclass

  class interval_rec;
    int     number;
    int     first;
    int     last;
    bit     match;
    bit     flush_end;
    bit     early;
    longint cut_time;
  endclass

  class lookup_rec;
    logic [28:0] dword;
    longint      accepted;
    longint      responded = -1;
    int          epoch;
    logic [63:0] data;
    logic [7:0]  mask;
    logic        err;
  endclass

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  int          errors;
  int          late_cuts;
  int          printed;
  longint      cyc;
  int          epoch;
  longint      epoch_time;
  bit          in_reset;
  longint      release_time;

  store_rec    lead_q[$];
  store_rec    chk_q[$];
  store_rec    history [logic [28:0]][$];
  int          cut_point;
  longint      pending_start_time;
  int          interval_count;
  interval_rec pending_iv[$];
  interval_rec ended_iv[$];
  entry_rec    drain_q[$];
  int          aw_next;
  int          w_next;
  bit          drain_stopped;
  longint      drain_stop_time;
  longint      stop_limit;

  lookup_rec   lookup_q[$];
  lookup_rec   check_q[$];
  longint      last_lookup_accept;
  int          lookup_latency_max;
  longint      lookups_checked;

  // configuration in force on the clk side
  int          interval_cfg;
  int          interval_old;
  longint      interval_change;
  int          watchdog_cfg;
  int          watchdog_next;
  bit          watchdog_pending;
  bit          config_uncertain;

  // INTERVAL values in the order written, each with the cycles from which
  // and by which the clk side may have taken it (-1 while the access is in
  // flight)
  int          interval_value [$];
  longint      interval_from [$];
  longint      interval_by [$];

  // divergence watchdog model
  longint      watchdog_run;
  bit          watchdog_expected;
  longint      watchdog_at_store;
  longint      watchdog_store_time;

  // sweep after a rollback
  longint      rollback_time;
  longint      sweep_end;
  bit          sweep_hold;
  longint      reopen_time;

  // flush and BIST requests
  bit          flush_active;
  bit          flush_requested;
  bit          bist_active;
  int          flush_position;
  bit          flush_rolled_back;
  bit          flush_rb_maybe;

  // error injection
  bit          inject_armed;
  logic [31:0] inject_value;
  store_rec    inject_store;
  bit          inject_double;
  longint      inject_definite;
  logic [28:0] inject_dword;
  bit          inject_open;
  logic [28:0] dwords_since_inject[$];

  // status prediction
  longint      fatal1_possible;
  longint      fatal1_definite;
  longint      fatal2_time;
  bit          double_injected;
  bit          bist_epoch_done;

  // request held over a rollback's sweep
  bit          request_held;
  bit          held_bist;
  longint      held_time;
  longint      held_start;
  bit          held_maybe;
  int          drain_low;

  // requests against a fatal stop
  bit          request_possible;
  bit          request_maybe;
  bit          stop_seen;
  logic [27:0] stop_status;
  longint      stop_status_time;

  // counts, low and high bounds with their history
  longint      count_lo [COUNTS];
  longint      count_hi [COUNTS];
  longint      count_time [COUNTS][$];
  longint      count_low_at [COUNTS][$];
  longint      count_high_at [COUNTS][$];

  // AXI observation
  longint      aw_count;
  longint      w_count;
  longint      b_count;
  bit          aw_pending;
  bit          w_pending;
  logic [31:0] aw_held_addr;
  logic [63:0] w_held_data;
  logic [7:0]  w_held_strb;

  // drain figure
  longint      drain_cycles_sum;
  longint      drain_entries_sum;
  int          drain_figure_intervals;
  int          drain_window_entries;
  longint      drain_window_first;
  longint      drain_window_last;
  int          drain_window_interval;
  bit          drain_window_ready;

  // reference memory image
  logic [7:0]  image [logic [31:0]];

  // APB observation
  longint      apb_start;
  int          answer_clk_edges;
  int          answer_pclk_edges;
  bit          answered_before_reset;
  bit          bist_possible;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    printed++;
    if (printed <= 60)
      $display("CHECK FAIL  cycle %0d  %s", cyc, text);
    if (printed == 60)
      $display("CHECK FAIL  further failures not printed");
  endfunction

  // ----------------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------------

  function automatic logic [63:0] strobe_mask(logic [7:0] strb);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8*b +: 8] = {8{strb[b]}};
    return mask;
  endfunction

  function automatic bit same_store(store_rec a, store_rec b);
    logic [63:0] mask;
    mask = strobe_mask(a.strb);
    return a.dword == b.dword && a.strb == b.strb && (a.data & mask) == (b.data & mask);
  endfunction

  function automatic void count_add(int index, int low, int high);
    count_lo[index] += low;
    count_hi[index] += high;
    if (count_lo[index] > 16'hFFFF)
      count_lo[index] = 16'hFFFF;
    if (count_hi[index] > 16'hFFFF)
      count_hi[index] = 16'hFFFF;
    count_time[index].push_back(cyc);
    count_low_at[index].push_back(count_lo[index]);
    count_high_at[index].push_back(count_hi[index]);
    while (count_time[index].size() > 64) begin
      void'(count_time[index].pop_front());
      void'(count_low_at[index].pop_front());
      void'(count_high_at[index].pop_front());
    end
  endfunction

  function automatic void count_clear(int index);
    count_lo[index] = 0;
    count_hi[index] = 0;
    count_add(index, 0, 0);
  endfunction

  // Range of a count over [from, to], taking the last change at or before from.
  function automatic void count_range(int index, longint from, longint to,
                                      output longint low, output longint high);
    low  = -1;
    high = -1;
    for (int k = count_time[index].size() - 1; k >= 0; k--) begin
      if (count_time[index][k] <= to) begin
        if (high < 0 || count_high_at[index][k] > high)
          high = count_high_at[index][k];
        if (low < 0 || count_low_at[index][k] < low)
          low = count_low_at[index][k];
        if (count_time[index][k] <= from)
          break;
      end
    end
    if (low < 0) begin
      low  = 0;
      high = 0;
    end
  endfunction

  function automatic int interval_limit();
    return interval_cfg == 0 ? 1 : interval_cfg;
  endfunction

  // INTERVAL history
  function automatic void interval_written(int value, longint from, longint by);
    interval_value.push_back(value);
    interval_from.push_back(from);
    interval_by.push_back(by);
    while (interval_value.size() > INTERVAL_WRITES) begin
      void'(interval_value.pop_front());
      void'(interval_from.pop_front());
      void'(interval_by.pop_front());
    end
  endfunction

  // Lengths that an interval may have by its count. Its first store is
  // placed after the lead's acceptance and before the checker's, and a
  // value may be in force then unless the clk side took it only after the
  // checker's store or surely took the next one before the lead's.
  function automatic void interval_lengths(longint accepted, longint checked, ref int lengths [$]);
    int length;
    bit replaced;
    bit known;
    lengths.delete();
    foreach (interval_value[j]) begin
      replaced = j + 1 < interval_value.size() && interval_by[j + 1] >= 0 && interval_by[j + 1] <= accepted;
      length   = interval_value[j] == 0 ? 1 : interval_value[j];
      known    = 0;
      foreach (lengths[k])
        known |= lengths[k] == length;
      if (interval_from[j] < checked && !replaced && !known)
        lengths.push_back(length);
    end
    if (lengths.size() == 0)
      lengths.push_back(interval_limit());
  endfunction

  function automatic string lengths_text(int lengths [$]);
    string text;
    text = $sformatf("%0d", lengths[0]);
    for (int k = 1; k < lengths.size(); k++)
      text = {text, $sformatf(" or %0d", lengths[k])};
    return text;
  endfunction

  // Index set of a doubleword, from the fold of its address
  function automatic logic [8:0] set_of(logic [28:0] dword);
    return dword[8:0] ^ dword[17:9] ^ dword[26:18] ^ {7'b0, dword[28:27]};
  endfunction

  // Entries that may hold a way of the set of store next when it was
  // tried: those of its own interval from first on, and every older store
  // of the epoch whose write response came less than FREE_MARGIN cycles
  // before it was accepted. Older stores count once each, which can only
  // count too many.
  function automatic int ways_taken(int first, int next);
    logic [8:0]  set;
    logic [28:0] own [logic [28:0]];
    store_rec    s;
    int          taken;
    set   = set_of(lead_q[next].dword);
    taken = 0;
    for (int p = 0; p < next; p++) begin
      s = lead_q[p];
      if (s.epoch != lead_q[next].epoch || set_of(s.dword) != set)
        continue;
      if (p >= first) begin
        if (!own.exists(s.dword)) begin
          own[s.dword] = s.dword;
          taken++;
        end
      end else if (s.in_memory < 0 || s.in_memory + FREE_MARGIN >= lead_q[next].accepted)
        taken++;
    end
    return taken;
  endfunction

  // Earliest cycle in which FATAL may be set, -1 before any cause
  function automatic longint fatal_possible();
    longint first;
    first = fatal1_possible;
    if (fatal2_time >= 0 && (first < 0 || fatal2_time < first))
      first = fatal2_time;
    return first;
  endfunction

  // Cycle from which FATAL is surely set, -1 before any cause
  function automatic longint fatal_definite();
    longint first;
    first = fatal1_definite;
    if (fatal2_time >= 0 && (first < 0 || fatal2_time + FATAL_LATENCY < first))
      first = fatal2_time + FATAL_LATENCY;
    return first;
  endfunction

  // A CTRL write that the clk side performs within [from, to] meets FATAL
  function automatic bit refused_surely(longint from);
    return fatal_definite() >= 0 && fatal_definite() <= from;
  endfunction

  function automatic bit refused_maybe(longint to);
    return fatal_possible() >= 0 && fatal_possible() <= to;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    case (addr[11:2])
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005,
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic int count_index(logic [11:0] addr);
    case (addr[11:2])
      10'h008: return REG_CORRECTED;
      10'h009: return REG_UNCORRECT;
      10'h00A: return REG_INDEX_ERR;
      10'h00B: return REG_ROLLBACKS;
      10'h00C: return REG_EARLY_ENDS;
      10'h00D: return REG_AXI_ERR;
      10'h00E: return REG_TIMEOUTS;
      10'h00F: return REG_COMMITS;
      default: return -1;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Queries used by the testbench
  // ----------------------------------------------------------------------

  function automatic int lead_position();
    return lead_q.size();
  endfunction

  function automatic int checker_position();
    return chk_q.size();
  endfunction

  function automatic int unresolved();
    return pending_iv.size();
  endfunction

  function automatic int drain_left();
    return drain_q.size();
  endfunction

  function automatic bit quiet();
    return pending_iv.size() == 0 && drain_q.size() == 0 && lookup_q.size() == 0
           && chk_q.size() == lead_q.size() && cut_point == lead_q.size();
  endfunction

  function automatic longint count_low(int index);
    return count_lo[index];
  endfunction

  function automatic longint count_high(int index);
    return count_hi[index];
  endfunction

  // Every accepted store that is still live has reached memory.
  function automatic int undrained_stores();
    int missing;
    missing = 0;
    foreach (lead_q[p])
      if (lead_q[p].in_memory < 0 && lead_q[p].strb != 0)
        missing++;
    return missing;
  endfunction

  // Cycle in which a lead store reached memory, -1 while it has not
  function automatic longint store_in_memory(int position);
    if (position < 0 || position >= lead_q.size())
      return -1;
    return lead_q[position].in_memory;
  endfunction

  function automatic int undrained_below(int position);
    int missing;
    missing = 0;
    for (int p = 0; p < position && p < lead_q.size(); p++)
      if (lead_q[p].in_memory < 0 && lead_q[p].strb != 0)
        missing++;
    return missing;
  endfunction

  // Stores in the window after an interval that hit one of its dwords.
  function automatic int refers_back(int first, int last, int window);
    int hits;
    hits = 0;
    for (int p = last; p < last + window && p < lead_q.size(); p++)
      for (int q = first; q < last; q++)
        if (lead_q[q].dword == lead_q[p].dword) begin
          hits++;
          break;
        end
    return hits;
  endfunction

  function automatic logic [7:0] image_byte(logic [31:0] addr, output bit present);
    present = image.exists(addr);
    return present ? image[addr] : 8'h00;
  endfunction

  function automatic int image_size();
    return image.size();
  endfunction

  function automatic logic [31:0] image_address(int n);
    logic [31:0] addr;
    int k;
    k = 0;
    foreach (image[a]) begin
      if (k == n)
        return a;
      k++;
    end
    return addr;
  endfunction

  function automatic int drain_figure(output longint cycles, output longint entries);
    drain_figure_close();
    cycles  = drain_cycles_sum;
    entries = drain_entries_sum;
    return drain_figure_intervals;
  endfunction

  function automatic void summary();
    if (late_cuts > 3)
      $display("CHECK FAIL  core_cut later than the cycle after the checker's last store in %0d intervals", late_cuts);
  endfunction

  function automatic bit watchdog_reached(longint elapsed, int limit);
    return limit != 0 && elapsed >= limit - 2;
  endfunction

  function automatic void expect_watchdog(bit on);
    watchdog_expected = on;
  endfunction

  // ----------------------------------------------------------------------
  // Reset of the clk side
  // ----------------------------------------------------------------------

  task automatic clk_side_reset();
    bit in_flight;
    int pending_value;

    foreach (lead_q[p])
      if (lead_q[p].in_memory < 0)
        lead_q[p].discarded = cyc;
    lead_q.delete();
    chk_q.delete();
    pending_iv.delete();
    drain_q.delete();
    lookup_q.delete();
    check_q.delete();
    cut_point      = 0;
    pending_start_time = cyc;
    aw_next        = 0;
    w_next         = 0;
    drain_stopped  = 0;
    aw_count       = 0;
    w_count        = 0;
    b_count        = 0;
    aw_pending     = 0;
    w_pending      = 0;
    watchdog_run   = 0;
    watchdog_store_time = -1;
    flush_active   = 0;
    bist_active    = 0;
    request_held   = 0;
    held_start     = -1;
    held_maybe     = 0;
    sweep_hold     = 0;
    reopen_time    = -1;
    inject_armed   = 0;
    inject_open    = 0;
    inject_store   = null;
    fatal1_possible = -1;
    fatal1_definite = -1;
    fatal2_time     = -1;
    double_injected = 0;
    request_possible = 0;
    request_maybe    = 0;
    bist_possible    = 0;
    stop_seen        = 0;
    drain_window_entries = 0;
    config_uncertain     = 1;
    interval_old         = interval_cfg;
    interval_cfg         = 256;
    interval_change      = cyc;
    watchdog_cfg         = 4096;

    // A write in flight may still be served after the index clear
    in_flight = interval_by.size() != 0 && interval_by[$] < 0;
    if (in_flight)
      pending_value = interval_value[$];
    interval_value.delete();
    interval_from.delete();
    interval_by.delete();
    interval_written(256, cyc, cyc);
    if (in_flight)
      interval_written(pending_value, cyc, -1);
    epoch++;
    epoch_time = cyc;
    for (int k = 0; k < COUNTS; k++)
      count_clear(k);
  endtask

  initial begin
    errors          = 0;
    late_cuts       = 0;
    printed         = 0;
    cyc             = 0;
    cut_point       = 0;
    interval_count  = 0;
    pending_start_time = 0;
    aw_next         = 0;
    w_next          = 0;
    drain_stopped   = 0;
    drain_stop_time = 0;
    stop_limit      = 0;
    lookups_checked = 0;
    config_uncertain = 0;
    watchdog_run    = 0;
    watchdog_expected = 0;
    watchdog_at_store   = 0;
    watchdog_store_time = -1;
    flush_active    = 0;
    flush_requested = 0;
    bist_active     = 0;
    flush_position  = 0;
    flush_rolled_back = 0;
    flush_rb_maybe  = 0;
    bist_epoch_done = 0;
    request_held    = 0;
    held_bist       = 0;
    held_time       = 0;
    held_start      = -1;
    held_maybe      = 0;
    drain_low       = 0;
    inject_armed    = 0;
    inject_value    = 0;
    inject_double   = 0;
    inject_definite = 0;
    inject_dword    = 0;
    inject_open     = 0;
    double_injected = 0;
    fatal2_time     = -1;
    request_possible = 0;
    request_maybe    = 0;
    stop_seen        = 0;
    stop_status      = 0;
    stop_status_time = 0;
    aw_count        = 0;
    w_count         = 0;
    b_count         = 0;
    aw_pending      = 0;
    w_pending       = 0;
    aw_held_addr    = 0;
    w_held_data     = 0;
    w_held_strb     = 0;
    drain_cycles_sum  = 0;
    drain_entries_sum = 0;
    drain_figure_intervals = 0;
    drain_window_entries   = 0;
    drain_window_first     = 0;
    drain_window_last      = 0;
    drain_window_interval  = 0;
    drain_window_ready     = 0;
    apb_start       = 0;
    answer_clk_edges  = 0;
    answer_pclk_edges = 0;
    answered_before_reset = 0;
    bist_possible   = 0;
    epoch_time      = 0;
    epoch           = 0;
    in_reset        = 1;
    release_time    = -1;
    interval_cfg    = 256;
    interval_old    = 256;
    interval_change = 0;
    interval_written(256, 0, 0);
    watchdog_cfg    = 4096;
    watchdog_next   = 4096;
    watchdog_pending = 0;
    rollback_time   = -1;
    sweep_end       = -1;
    sweep_hold      = 0;
    reopen_time     = -1;
    fatal1_possible = -1;
    fatal1_definite = -1;
    fatal2_time     = -1;
    lookup_latency_max = 0;
    last_lookup_accept = -10;
    for (int k = 0; k < COUNTS; k++) begin
      count_lo[k] = 0;
      count_hi[k] = 0;
    end
  end

  // ----------------------------------------------------------------------
  // Interval end by core_cut
  // ----------------------------------------------------------------------

  task automatic take_cut();
    interval_rec iv;
    int length;
    int slots;
    int limit;
    int lengths [$];
    int ways;
    bit by_count;
    bit new_next;
    string ended;
    logic [28:0] seen [logic [28:0]];

    iv = new;
    iv.number   = interval_count++;
    iv.first    = cut_point;
    iv.last     = chk_q.size();
    iv.cut_time = cyc;
    length = iv.last - iv.first;

    if (length <= 0) begin
      fail($sformatf("core_cut with no checker store since the previous cut (position %0d)", cut_point));
      return;
    end
    if (iv.last > lead_q.size()) begin
      fail($sformatf("core_cut at checker position %0d beyond the lead's %0d", iv.last, lead_q.size()));
      return;
    end

    // signature outcome
    iv.match = 1;
    for (int p = iv.first; p < iv.last; p++)
      if (!same_store(lead_q[p], chk_q[p]))
        iv.match = 0;

    // slots taken, zero strobes counted only when they allocate
    slots = 0;
    for (int p = iv.first; p < iv.last; p++)
      if (!seen.exists(lead_q[p].dword)) begin
        seen[lead_q[p].dword] = lead_q[p].dword;
        if (lead_q[p].strb != 0)
          slots++;
      end
    if (slots > HALF_ENTRIES)
      fail($sformatf("interval %0d holds %0d entries, a half has %0d", iv.number, slots, HALF_ENTRIES));

    // INTERVAL as the clk side held it when the first store was placed. A
    // write that the model cannot order against that placement leaves two
    // values, and the interval ends at one of them, not in between.
    interval_lengths(lead_q[iv.first].accepted, chk_q[iv.first].accepted, lengths);
    limit    = 0;
    by_count = 0;
    foreach (lengths[k]) begin
      if (lengths[k] > limit)
        limit = lengths[k];
      if (lengths[k] == length)
        by_count = 1;
    end
    if (length > limit)
      fail($sformatf("interval %0d has %0d stores, INTERVAL was %s when its first store was placed", iv.number,
                     length, lengths_text(lengths)));

    // the smaller value, or an early end under the larger one
    if (by_count && length < limit) begin
      iv.flush_end = 0;
      count_add(REG_EARLY_ENDS, 0, 1);
    end else if (length < limit) begin
      if ((flush_active || bist_active || flush_requested || request_maybe) && iv.last == lead_q.size()) begin
        iv.flush_end = 1;

        // A flush still open after the ports reopened was held over the
        // sweep, because a rolled-back one ends at its first lead store.
        if (held_maybe && held_start >= 0 && (flush_active || bist_active)) begin
          held_maybe        = 0;
          flush_rolled_back = 0;
          flush_rb_maybe    = 0;
        end
      end else begin
        iv.early = 1;
        if (lead_q.size() <= iv.last)
          fail($sformatf("interval %0d ended early at %0d stores with no lead store waiting", iv.number, length));
        else begin
          new_next = !seen.exists(lead_q[iv.last].dword);
          ways     = ways_taken(iv.first, iv.last);
          ended    = $sformatf("interval %0d ended after %0d stores with INTERVAL %s when its first store was placed",
                               iv.number, length, lengths_text(lengths));
          if (!new_next)
            fail($sformatf("%s, although store %0d (dword %h) merges into it", ended, iv.last,
                           lead_q[iv.last].dword));
          else if (seen.size() < HALF_ENTRIES && ways < 4)
            fail($sformatf("%s, with no flush, no full half and %0d of 4 ways taken in the set of store %0d", ended,
                           ways, iv.last));
        end
        count_add(REG_EARLY_ENDS, 1, 1);
      end
    end else if (chk_q[iv.last - 1].accepted != cyc - 1
                 && !((flush_active || bist_active || flush_requested || request_maybe)
                      && iv.last == lead_q.size())) begin
      late_cuts++;
      if (late_cuts <= 3)
        fail($sformatf("core_cut of interval %0d at cycle %0d, checker's last store accepted at %0d",
                       iv.number, cyc, chk_q[iv.last - 1].accepted));
      else
        errors++;
    end

    pending_iv.push_back(iv);
    ended_iv.push_back(iv);
    cut_point = iv.last;
    pending_start_time = lead_q.size() > cut_point ? lead_q[cut_point].accepted : cyc;
  endtask

  // ----------------------------------------------------------------------
  // Commit: the interval's entries join the drain in slot order
  // ----------------------------------------------------------------------

  task automatic take_commit();
    interval_rec iv;
    entry_rec    slot_of [logic [28:0]];
    entry_rec    e;
    store_rec    s;

    if (pending_iv.size() == 0) begin
      fail("core_commit with no interval waiting for comparison");
      return;
    end
    iv = pending_iv.pop_front();
    if (!iv.match)
      fail($sformatf("core_commit for interval %0d whose checker stream differs", iv.number));
    count_add(REG_COMMITS, 1, 1);

    for (int p = iv.first; p < iv.last; p++) begin
      s = lead_q[p];
      if (!slot_of.exists(s.dword)) begin
        e = new;
        e.dword    = s.dword;
        e.data     = '0;
        e.strb     = '0;
        e.interval = iv.number;
        slot_of[s.dword] = e;
        drain_q.push_back(e);
      end
      e = slot_of[s.dword];
      for (int b = 0; b < 8; b++)
        if (s.strb[b])
          e.data[8*b +: 8] = s.data[8*b +: 8];
      e.strb |= s.strb;
      e.members.push_back(s);
      if (inject_store == s) begin
        if (inject_double)
          e.poisoned = 1;
        else if (inject_open)
          e.corrected = 1;
      end
    end

    // a poisoned entry stops the drain when it is read
    for (int k = 0; k < drain_q.size(); k++)
      if (drain_q[k].poisoned && fatal1_possible < 0) begin
        fatal1_possible = cyc;
        count_add(REG_UNCORRECT, 0, 1);
        break;
      end
  endtask

  // ----------------------------------------------------------------------
  // Rollback: the oldest unresolved interval and every younger store go
  // ----------------------------------------------------------------------

  task automatic take_rollback();
    interval_rec iv;
    int restart;
    bit timeout;
    longint elapsed;

    timeout = 0;
    if (pending_iv.size() != 0) begin
      iv = pending_iv[0];
      if (iv.match)
        fail($sformatf("core_rollback for interval %0d whose checker stream is equal", iv.number));
      restart = iv.first;
    end else begin
      timeout = 1;
      restart = cut_point;

      // A checker store taken on the edge that acts on the expiry restarts
      // the count only after the expiry was decided, so the count before
      // that store is the one that expired.
      elapsed = watchdog_store_time == cyc - 1 ? watchdog_at_store : watchdog_run;

      // While a WATCHDOG write is in flight either value may be in force.
      // The count runs whatever the value, so a new one expires only once
      // the count reaches it.
      if (watchdog_cfg == 0 && !(watchdog_pending && watchdog_next != 0))
        fail("core_rollback with no interval compared and the watchdog off");
      else if (!watchdog_reached(elapsed, watchdog_cfg)
               && !(watchdog_pending && watchdog_reached(elapsed, watchdog_next)))
        fail(watchdog_pending
             ? $sformatf("watchdog rollback after %0d cycles while WATCHDOG was written from %0d to %0d, %s", elapsed,
                         watchdog_cfg, watchdog_next, "the count reached neither")
             : $sformatf("watchdog rollback after %0d cycles, WATCHDOG is %0d", elapsed, watchdog_cfg));
    end

    count_add(REG_ROLLBACKS, 1, 1);
    if (timeout)
      count_add(REG_TIMEOUTS, 1, 1);

    for (int p = restart; p < lead_q.size(); p++)
      lead_q[p].discarded = cyc;
    while (lead_q.size() > restart)
      void'(lead_q.pop_back());
    while (chk_q.size() > restart)
      void'(chk_q.pop_back());
    pending_iv.delete();
    cut_point    = restart;
    pending_start_time = cyc;
    watchdog_run = 0;
    if (inject_store != null && inject_store.discarded >= 0) begin
      inject_store = null;
      inject_open  = 0;
    end

    // A request still held is held again, with the rollback ordered ahead
    // of it. One whose write still crosses may pulse before or after the
    // acted-on cycle, which the write's completion narrows down.
    if (!request_held) begin
      if (flush_active || bist_active) begin
        flush_rolled_back = 1;
        bist_active = 0;
      end else if (flush_requested) begin
        flush_rolled_back = 1;
        flush_rb_maybe    = 1;
      end
    end
    rollback_time = cyc;
    sweep_end     = cyc + SWEEP_CYCLES;
    sweep_hold    = 1;
    reopen_time   = -1;
  endtask

  // ----------------------------------------------------------------------
  // Lookup response check
  // ----------------------------------------------------------------------

  task automatic check_lookup(lookup_rec lk);
    store_rec    s;
    logic [7:0]  allowed [$];
    bit          must;
    bit          held;
    bit          poisoned_live;
    bit          poison_sure;
    store_rec    chain [$];

    lookups_checked++;

    poisoned_live = 0;
    poison_sure   = 0;
    if (inject_store != null && inject_double && inject_store.dword == lk.dword
        && inject_store.discarded < 0 && inject_store.epoch == lk.epoch
        && inject_store.accepted <= lk.accepted) begin
      poisoned_live = 1;
      poison_sure   = lk.accepted >= inject_definite;
    end

    if (lk.err) begin
      if (!poisoned_live)
        fail($sformatf("lookup of dword %h accepted at %0d has err set, no uncorrectable entry exists",
                       lk.dword, lk.accepted));
      else
        count_add(REG_UNCORRECT, 1, 1);
      return;
    end
    if (poison_sure)
      fail($sformatf("lookup of dword %h accepted at %0d has err clear, its entry is uncorrectable",
                     lk.dword, lk.accepted));

    if (history.exists(lk.dword))
      chain = history[lk.dword];

    for (int b = 0; b < 8; b++) begin
      allowed.delete();
      must = 0;
      held = lk.mask[b];
      for (int k = chain.size() - 1; k >= 0; k--) begin
        s = chain[k];
        if (s.epoch < lk.epoch)
          break;
        if (s.accepted > lk.accepted || !s.strb[b])
          continue;
        if (s.discarded >= 0 && s.discarded < lk.accepted)
          continue;
        allowed.push_back(s.data[8*b +: 8]);
        if (s.discarded >= 0)
          continue;
        must = !(s.in_memory >= 0 && s.in_memory < lk.accepted);
        break;
      end
      if (held) begin
        bit found;
        found = 0;
        foreach (allowed[i])
          if (allowed[i] == lk.data[8*b +: 8])
            found = 1;
        if (!found) begin
          if (allowed.size() == 0)
            fail($sformatf("lookup of dword %h accepted at %0d: byte %0d in mask (%h) but no held store wrote it",
                           lk.dword, lk.accepted, b, lk.data[8*b +: 8]));
          else
            fail($sformatf("lookup of dword %h accepted at %0d: byte %0d is %h, expected %h",
                           lk.dword, lk.accepted, b, lk.data[8*b +: 8], allowed[0]));
        end
      end else if (must) begin
        fail($sformatf("lookup of dword %h accepted at %0d: byte %0d missing from mask %b, its store is not in memory",
                       lk.dword, lk.accepted, b, lk.mask));
      end else if (lk.data[8*b +: 8] != 8'h00) begin
        fail($sformatf("lookup of dword %h: byte %0d outside the mask is %h, not zero",
                       lk.dword, b, lk.data[8*b +: 8]));
      end
    end

    // single-bit error met while the entry is surely in the log
    if (inject_store != null && !inject_double && inject_open && inject_store.dword == lk.dword
        && inject_store.epoch == lk.epoch && lk.accepted > inject_store.accepted) begin
      if (lk.accepted >= inject_definite && inject_store.in_memory < 0)
        count_add(REG_CORRECTED, 1, 1);
      else
        count_add(REG_CORRECTED, 0, 1);
    end
  endtask

  // ----------------------------------------------------------------------
  // clk side monitor
  // ----------------------------------------------------------------------

  always @(posedge clk) begin : clk_monitor
    store_rec  s;
    lookup_rec lk;
    bit        lead_fire;
    bit        chk_fire;
    bit        lookup_fire;

    cyc++;
    if (answer_clk_edges < 4)
      answer_clk_edges++;

    // reset and index clear
    if (!rst_n) begin
      if (!in_reset)
        clk_side_reset();
      in_reset     = 1;
      release_time = -1;
      if (cyc > 2) begin
        if (core_lead_ready || core_chk_ready || core_lkup_ready)
          fail("a core port is ready during rst_n");
        if (core_lkup_rsp_valid || core_cut || core_commit || core_rollback)
          fail("a core status output is high during rst_n");
        if (m_axi_awvalid || m_axi_wvalid)
          fail("an AXI valid is high during rst_n");
      end
    end else begin
      if (in_reset) begin
        in_reset     = 0;
        release_time = cyc;
      end
    end

    if (!in_reset) begin
      lead_fire   = core_lead_valid && core_lead_ready;
      chk_fire    = core_chk_valid && core_chk_ready;
      lookup_fire = core_lkup_valid && core_lkup_ready;

      // no traffic during the index clear
      if (cyc - release_time < CLEAR_CYCLES) begin
        if (core_lead_ready || core_chk_ready || core_lkup_ready)
          fail($sformatf("a core port is ready %0d cycles after rst_n release, during the index clear",
                         cyc - release_time));
      end

      // The ports reopen after a rollback's sweep. Ready is registered, so
      // the first edge that shows it ends the first normal cycle.
      if (sweep_hold && cyc > rollback_time && (core_lkup_ready || core_chk_ready)) begin
        sweep_hold  = 0;
        reopen_time = cyc;
      end

      // no traffic during the sweep after a rollback
      if (sweep_end >= 0 && cyc > rollback_time && cyc <= sweep_end) begin
        if (lead_fire || chk_fire || lookup_fire)
          fail($sformatf("a store or lookup accepted %0d cycles after core_rollback, during the sweep",
                         cyc - rollback_time));
      end
      if (sweep_hold && cyc > rollback_time && lead_fire)
        fail($sformatf("lead store accepted %0d cycles after core_rollback, before the ports reopened",
                       cyc - rollback_time));

      // The 512 sets of the sweep and the wait for lookups in flight end
      // well inside SWEEP_LIMIT, so ports held longer show a held request
      // that began BIST early.
      if (request_held && sweep_hold && cyc - rollback_time == SWEEP_LIMIT)
        fail($sformatf("CTRL %0d held over a sweep, ports still held %0d cycles after core_rollback",
                       held_bist ? 2 : 1, SWEEP_LIMIT));

      // status pulses, cut before commit and rollback
      if (core_cut)
        take_cut();
      if (core_commit && core_rollback)
        fail("core_commit and core_rollback in one cycle");
      if (core_commit)
        take_commit();
      if (core_rollback)
        take_rollback();

      // a store taken on the rollback edge is younger than the discarded interval
      if (core_rollback) begin
        lead_fire = 0;
        chk_fire  = 0;
      end

      // flush and BIST gates on the store ports
      // the ports open again only after BIST and the index clear behind it
      if (bist_active && (lead_fire || chk_fire || lookup_fire) && bist_epoch_done) begin
        if (cyc - epoch_time < CLEAR_CYCLES && !held_maybe)
          fail($sformatf("a store or lookup accepted %0d cycles after BIST began", cyc - epoch_time));
        bist_active = 0;
        held_maybe  = 0;
      end

      // A request taken over a rollback that no STATUS read has placed yet
      // was rolled back by it if the lead port takes a store before BIST.
      if (lead_fire && held_maybe && held_start >= 0 && cyc > held_start && !bist_epoch_done) begin
        held_maybe        = 0;
        flush_rolled_back = 1;
        bist_active       = 0;
      end

      // a held request starts with the lead port open in its first normal cycle
      if (lead_fire && (flush_active || bist_active) && !request_held) begin
        if (bist_active)
          fail("lead store accepted during the flush of a BIST request");
        else if (pending_iv.size() == 0 && drain_q.size() == 0 && cut_point == lead_q.size())
          flush_active = 0;
        else if (!(flush_rolled_back && cyc > rollback_time + SWEEP_CYCLES))
          fail($sformatf("lead store accepted during a flush (%0d unresolved, %0d entries to drain)",
                         pending_iv.size(), drain_q.size()));
        else
          flush_active = 0;
      end

      // lead store
      if (lead_fire) begin
        s = new;
        s.dword    = core_lead_addr[31:3];
        s.data     = core_lead_data;
        s.strb     = core_lead_strb;
        s.accepted = cyc;
        s.epoch    = epoch;
        s.position = lead_q.size();
        lead_q.push_back(s);
        history[s.dword].push_back(s);
        if (inject_armed) begin
          inject_armed    = 0;
          inject_store    = s;
          inject_dword    = s.dword;
          inject_double   = inject_value[7] && inject_value[15] && inject_value[6:0] != inject_value[14:8];
          double_injected |= inject_double;
          inject_definite = cyc + 64;
          inject_open     = 1;
          dwords_since_inject.delete();
        end else if (inject_store != null && inject_open) begin
          bit seen_before;
          seen_before = 0;
          foreach (dwords_since_inject[i])
            if (dwords_since_inject[i] == s.dword)
              seen_before = 1;
          if (s.dword == inject_dword) begin
            // merge into the damaged entry: read from the bank unless still buffered
            if (!inject_double) begin
              if (dwords_since_inject.size() >= 4)
                count_add(REG_CORRECTED, 1, 1);
              else
                count_add(REG_CORRECTED, 0, 1);
              inject_open = 0;
            end else begin
              if (dwords_since_inject.size() >= 4)
                count_add(REG_UNCORRECT, 1, 1);
              else
                count_add(REG_UNCORRECT, 0, 1);
            end
          end else if (!seen_before)
            dwords_since_inject.push_back(s.dword);
        end
      end

      // checker store
      if (chk_fire) begin
        s = new;
        s.dword    = core_chk_addr[31:3];
        s.data     = core_chk_data;
        s.strb     = core_chk_strb;
        s.accepted = cyc;
        s.epoch    = epoch;
        s.position = chk_q.size();
        if (chk_q.size() >= lead_q.size())
          fail($sformatf("checker store %0d accepted before the lead's store %0d", chk_q.size(), chk_q.size()));
        else if (lead_q[chk_q.size()].accepted >= cyc)
          fail($sformatf("checker store %0d accepted on the edge of the lead's own", chk_q.size()));
        chk_q.push_back(s);
        watchdog_at_store   = watchdog_run;
        watchdog_store_time = cyc;
        watchdog_run = 0;
      end

      // divergence watchdog
      if (!chk_fire) begin
        if (lead_q.size() > chk_q.size() || (core_chk_valid && !core_chk_ready))
          watchdog_run++;
        if (watchdog_expected && watchdog_cfg != 0 && watchdog_run > watchdog_cfg + 600)
          fail($sformatf("watchdog did not roll back after %0d cycles, WATCHDOG is %0d",
                         watchdog_run, watchdog_cfg));
      end

      // lookup request
      if (lookup_fire) begin
        if (cyc - last_lookup_accept < 2)
          fail("two lookups accepted on consecutive edges");
        last_lookup_accept = cyc;
        lk = new;
        lk.dword    = core_lkup_addr;
        lk.accepted = cyc;
        lk.epoch    = epoch;
        lookup_q.push_back(lk);
      end

      // lookup response
      if (core_lkup_rsp_valid) begin
        if (lookup_q.size() == 0)
          fail("lookup response with no lookup outstanding");
        else begin
          lk = lookup_q.pop_front();
          lk.responded = cyc;
          lk.data      = core_lkup_rsp_data;
          lk.mask      = core_lkup_rsp_mask;
          lk.err       = core_lkup_rsp_err;
          if (cyc - lk.accepted > lookup_latency_max)
            lookup_latency_max = int'(cyc - lk.accepted);
          if (cyc == lk.accepted)
            fail("lookup response on its own accepting edge");
          check_q.push_back(lk);
        end
      end
      if (lookup_q.size() != 0 && cyc - lookup_q[0].accepted > LOOKUP_LATENCY) begin
        fail($sformatf("lookup of dword %h accepted at %0d has no response after %0d cycles",
                       lookup_q[0].dword, lookup_q[0].accepted, LOOKUP_LATENCY));
        void'(lookup_q.pop_front());
      end

      // checks wait two cycles so that a rollback pulse can mark discards
      while (check_q.size() != 0 && cyc >= check_q[0].responded + 2)
        check_lookup(check_q.pop_front());

      axi_monitor();
      if (drain_q.size() < drain_low)
        drain_low = drain_q.size();

      // the drain has reached the poisoned entry
      if (fatal1_possible >= 0 && fatal1_definite < 0 && drain_q.size() != 0
          && drain_q[0].poisoned && w_next == 0 && aw_next == 0)
        fatal1_definite = cyc + 64;
      if (fatal1_definite >= 0 && cyc == fatal1_definite)
        count_add(REG_UNCORRECT, 1, 0);

      // A held request starts in the first normal cycle and places the
      // lead store taken in it. The block is empty once BIST starts.
      if (request_held && !sweep_hold) begin
        if (!core_lead_ready && !held_maybe)
          fail($sformatf("lead port not ready %0d cycles after core_rollback as the ports reopen, CTRL %0d %s",
                         cyc - rollback_time, held_bist ? 2 : 1, "held over the sweep started before it ended"));
        request_held   = 0;
        held_start     = cyc;
        flush_position = lead_q.size();
      end
      if (bist_active && !bist_epoch_done && !request_held && cut_point == flush_position && pending_iv.size() == 0
          && drain_q.size() == 0) begin
        bist_epoch_done = 1;
        epoch++;
        epoch_time = cyc;
      end
    end
  end

  // ----------------------------------------------------------------------
  // AXI write channel checks
  // ----------------------------------------------------------------------

  task automatic axi_monitor();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_was_pending;
    bit w_was_pending;
    entry_rec e;

    aw_fire = m_axi_awvalid && m_axi_awready;
    w_fire  = m_axi_wvalid && m_axi_wready;
    b_fire  = m_axi_bvalid && m_axi_bready;

    // AXI valid stability
    aw_was_pending = aw_pending;
    w_was_pending  = w_pending;
    if (aw_pending && !(m_axi_awvalid && m_axi_awaddr == aw_held_addr))
      fail("awvalid or awaddr changed before awready");
    if (w_pending && !(m_axi_wvalid && m_axi_wdata == w_held_data && m_axi_wstrb == w_held_strb))
      fail("wvalid, wdata or wstrb changed before wready");
    aw_pending   = m_axi_awvalid && !m_axi_awready;
    aw_held_addr = m_axi_awaddr;
    w_pending    = m_axi_wvalid && !m_axi_wready;
    w_held_data  = m_axi_wdata;
    w_held_strb  = m_axi_wstrb;

    if (m_axi_awvalid && (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd3 || m_axi_awburst != 2'd1
                          || m_axi_awaddr[2:0] != 3'd0))
      fail($sformatf("AW attributes len %0d size %0d burst %0d addr %h", m_axi_awlen, m_axi_awsize,
                     m_axi_awburst, m_axi_awaddr));
    if (m_axi_wvalid && !m_axi_wlast)
      fail("wlast low on a single-beat write");

    // window of the drain figure needs both channels always ready
    if (!(m_axi_awready && m_axi_wready))
      drain_window_ready = 0;

    if (aw_fire) begin
      if (drain_stopped && cyc > drain_stop_time + 2 && !aw_was_pending && aw_count >= stop_limit)
        fail("AW of a new write issued after the drain stopped");
      // an entry of zero strobe may or may not be written
      while (aw_next < drain_q.size() && drain_q[aw_next].strb == 0 && drain_q[aw_next].dword != m_axi_awaddr[31:3]) begin
        drain_q[aw_next].skipped = 1;
        aw_next++;
      end
      if (aw_next >= drain_q.size())
        fail($sformatf("AW to %h with no committed entry left to drain", m_axi_awaddr));
      else begin
        e = drain_q[aw_next];
        if (e.poisoned)
          fail($sformatf("AW for the uncorrectable entry of dword %h", e.dword));
        if (m_axi_awaddr[31:3] != e.dword)
          fail($sformatf("AW address %h, expected dword %h (interval %0d)", m_axi_awaddr, e.dword, e.interval));
        aw_next++;
      end
      aw_count++;
    end

    if (w_fire) begin
      while (w_next < drain_q.size() && drain_q[w_next].strb == 0 && (drain_q[w_next].skipped || m_axi_wstrb != 0))
        w_next++;
      if (drain_stopped && cyc > drain_stop_time + 2 && !w_was_pending && w_count >= stop_limit)
        fail("W of a new write issued after the drain stopped");
      if (w_next >= drain_q.size())
        fail($sformatf("W data %h with no committed entry left to drain", m_axi_wdata));
      else begin
        e = drain_q[w_next];
        if (e.poisoned)
          fail($sformatf("W for the uncorrectable entry of dword %h", e.dword));
        if (m_axi_wstrb != e.strb)
          fail($sformatf("W strobe %b for dword %h, expected %b", m_axi_wstrb, e.dword, e.strb));
        else if ((m_axi_wdata & strobe_mask(e.strb)) != (e.data & strobe_mask(e.strb)))
          fail($sformatf("W data %h for dword %h, expected %h under strobe %b", m_axi_wdata, e.dword,
                         e.data, e.strb));
        e.w_time = cyc;
        if (e.corrected)
          count_add(REG_CORRECTED, 1, 1);
        drain_figure_step(e);
        w_next++;
      end
      w_count++;
    end

    if (aw_count - b_count > MAX_OUTSTANDING || w_count - b_count > MAX_OUTSTANDING)
      fail($sformatf("more than %0d writes outstanding", MAX_OUTSTANDING));

    if (b_fire) begin
      if (b_count >= aw_count || b_count >= w_count)
        fail("B response handshake with no write outstanding");
      else if (drain_q.size() != 0) begin
        while (drain_q.size() > 1 && drain_q[0].skipped) begin
          void'(drain_q.pop_front());
          aw_next--;
          w_next--;
        end
        e = drain_q.pop_front();
        aw_next--;
        w_next--;
        if (m_axi_bresp < 2) begin
          foreach (e.members[i])
            if (e.members[i].in_memory < 0)
              e.members[i].in_memory = cyc;
          for (int b = 0; b < 8; b++)
            if (e.strb[b])
              image[{e.dword, 3'(b)}] = e.data[8*b +: 8];
        end else begin
          count_add(REG_AXI_ERR, 1, 1);
          if (!drain_stopped) begin
            drain_stopped   = 1;
            drain_stop_time = cyc;
            stop_limit      = aw_count > w_count ? aw_count : w_count;
            fatal2_time     = cyc;
          end
        end
      end
      b_count++;
    end
  endtask

  // Cycles per entry while one interval drains with both AXI channels ready.
  function automatic void drain_figure_step(entry_rec e);
    if (drain_window_entries == 0 || e.interval != drain_window_interval) begin
      drain_figure_close();
      drain_window_interval = e.interval;
      drain_window_first    = cyc;
      drain_window_entries  = 0;
      drain_window_ready    = m_axi_awready && m_axi_wready;
    end
    drain_window_entries++;
    drain_window_last = cyc;
  endfunction

  function automatic void drain_figure_close();
    if (drain_window_entries >= 64 && drain_window_ready) begin
      drain_cycles_sum  += drain_window_last - drain_window_first + 1;
      drain_entries_sum += drain_window_entries;
      drain_figure_intervals++;
    end
    drain_window_entries = 0;
  endfunction

  // ----------------------------------------------------------------------
  // APB observation and register predictions
  // ----------------------------------------------------------------------

  // Earliest answer after the setup edge: 2 clk request sync, 2 clk capture and answer, 2 pclk ack sync
  always @(negedge rst_n)
    answered_before_reset = answer_pclk_edges == 2;

  always @(posedge pclk) begin : apb_monitor
    if (answer_clk_edges == 4 && answer_pclk_edges < 2)
      answer_pclk_edges++;
    if (presetn) begin
      if (apb_psel && !apb_penable) begin
        apb_start             = cyc;
        drain_low             = drain_q.size();
        answer_clk_edges      = 0;
        answer_pclk_edges     = 0;
        answered_before_reset = 0;
        if (apb_pwrite && apb_paddr[11:2] == 10'h001 && apb_pwdata[1:0] != 0 && !refused_surely(cyc)) begin
          request_possible = 1;
          bist_possible    = bist_possible || apb_pwdata[1];
          if (!flush_active && !bist_active) begin
            flush_requested   = 1;
            flush_rolled_back = 0;
            flush_rb_maybe    = 0;
          end
        end

        // the clk side may take a new INTERVAL or WATCHDOG before the access completes
        if (apb_pwrite && apb_paddr[11:2] == 10'h003) begin
          config_uncertain = 0;
          interval_old     = interval_cfg;
          interval_cfg     = apb_pwdata[15:0];
          interval_change  = cyc;
          interval_written(apb_pwdata[15:0], cyc, -1);
        end
        if (apb_pwrite && apb_paddr[11:2] == 10'h004) begin
          watchdog_next    = apb_pwdata[15:0];
          watchdog_pending = 1;
        end
      end
      if (apb_psel && apb_penable && apb_pready)
        apb_complete();
    end
  end

  task automatic apb_complete();
    logic [11:0] addr;
    int          index;
    longint      low;
    longint      high;
    logic [31:0] value;
    bit          met;

    addr = {apb_paddr[11:2], 2'b00};

    // While the clk side resets or clears, only a read of ID or an access
    // answered before rst_n may complete
    if ((in_reset || release_time < 0 || cyc - release_time < CLEAR_CYCLES) && !(addr == 12'h000 && !apb_pwrite)
        && is_mapped(addr) && !answered_before_reset)
      fail($sformatf("APB access to %h completed during rst_n or the index clear, not answered before rst_n",
                     addr));

    if (apb_pslverr != !is_mapped(addr)) begin
      fail($sformatf("APB access to %h has pslverr %0b", addr, apb_pslverr));
      return;
    end
    if (apb_pslverr)
      return;

    if (apb_pwrite) begin
      case (addr)
        // The clk side performs the write between apb_start and now, and the
        // stop is known only between its possible and definite cycles. A
        // write that overlaps that window is accepted as taken or refused,
        // and the next STATUS read tells the model which. A write that
        // rst_n met in flight and that completes after the clear was served
        // again then, with FATAL 0. One that completes sooner was answered
        // before the reset, which cleared whatever it started, so no
        // request may follow it.
        12'h004: begin
          flush_requested = 0;
          if (apb_pwdata[1:0] != 0 && !flush_active && !bist_active && !refused_surely(apb_start)
              && !in_reset && cyc - release_time >= CLEAR_CYCLES) begin
            flush_position = lead_q.size();
            bist_possible = bist_possible || apb_pwdata[1];
            if (refused_maybe(cyc)) begin
              request_maybe  = 1;
              flush_rb_maybe = 1;
            end else begin
              request_possible = 1;
              flush_active     = !apb_pwdata[1];
              bist_active      = apb_pwdata[1];
              bist_epoch_done  = bist_epoch_done && !apb_pwdata[1];

              // The clk side pulses after the setup edge and before the
              // answer. A pulse from the acted-on cycle, the one before
              // core_rollback, until the ports reopen meets the rollback and
              // is held while they stay held. A write set up before the
              // acted-on cycle may pulse on either side of it, and the next
              // STATUS read or the interval's cut tells which.
              met          = rollback_time >= 0 && (sweep_hold || reopen_time > apb_start);
              request_held = met && sweep_hold;
              held_maybe   = met && apb_start < rollback_time - 1;
              held_bist    = apb_pwdata[1];
              held_time    = cyc;
              held_start   = -1;
              if (met && !held_maybe) begin
                flush_rolled_back = 0;
                flush_rb_maybe    = 0;
              end
            end
          end
        end
        // A write answered before rst_n was cleared by it
        12'h00C:
          if (interval_by.size() != 0 && interval_by[$] < 0) begin
            if (in_reset || release_time < 0 || cyc - release_time < CLEAR_CYCLES) begin
              if (interval_value.size() > 1) begin
                void'(interval_value.pop_back());
                void'(interval_from.pop_back());
                void'(interval_by.pop_back());
              end
            end else
              interval_by[$] = cyc;
          end
        12'h010: begin
          watchdog_cfg     = apb_pwdata[15:0];
          watchdog_pending = 0;
        end
        12'h014: begin
          inject_value = apb_pwdata & 32'h0001_FFFF;
          inject_armed = apb_pwdata[16];
        end
        default: begin
          index = count_index(addr);
          if (index >= 0)
            count_clear(index);
        end
      endcase
      return;
    end

    value = apb_prdata;
    case (addr)
      12'h000:
        if (value != ID_VALUE)
          fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      12'h008: begin
        if (!value[0])
          fail("STATUS.READY low on a completed access");
        if (value[31:28] != 0 || value[15:10] != 0 || value[7:6] != 0)
          fail($sformatf("STATUS unused bits set: %h", value));
        case (value[9:8])
          2'd0:
            if (fatal1_definite >= 0 && apb_start > fatal1_definite
                || fatal2_time >= 0 && apb_start > fatal2_time + FATAL_LATENCY)
              fail("STATUS.FATAL is 0 after the drain stopped");
          2'd1:
            if (fatal1_possible < 0 || fatal2_time >= 0 && fatal2_time < fatal1_possible)
              fail("STATUS.FATAL is 1 with no uncorrectable entry in the drain");
          2'd2:
            if (fatal2_time < 0 || fatal1_definite >= 0 && fatal1_definite < fatal2_time)
              fail("STATUS.FATAL is 2 with no AXI error response");
          default:
            fail("STATUS.FATAL is 3");
        endcase
        // FLUSH_ROLLED_BACK places a request taken over a rollback. One
        // rolled back stays busy until the lead port is released, and its
        // BIST does not start.
        if (held_maybe && apb_start > held_time) begin
          held_maybe        = 0;
          flush_rb_maybe    = 0;
          flush_rolled_back = value[2];
          if (value[2]) begin
            request_held = 0;
            flush_active = 1;
            bist_active  = 0;
          end
        end

        // A held request is busy, with its fields cleared, until the ports
        // reopen. A taken flush stays busy while committed entries wait for
        // their write responses.
        if (request_held && apb_start > held_time) begin
          if (!value[1] || held_bist && !value[3])
            fail($sformatf("STATUS %h during the sweep, CTRL %0d taken %0d cycles after core_rollback is not busy",
                           value, held_bist ? 2 : 1, held_time - rollback_time));
          if (value[2] || held_bist && (value[4] || value[5] || value[27:16] != 0))
            fail($sformatf("STATUS %h during the sweep, fields of the held CTRL %0d not cleared", value,
                           held_bist ? 2 : 1));
        end
        if (flush_active && !value[1] && drain_low > 0 && value[9:8] == 0)
          fail($sformatf("STATUS %h: FLUSH_BUSY low with %0d committed entries still to write", value, drain_low));

        if (bist_active && !value[3] && value[4])
          bist_active = 0;
        if (flush_active && !value[1] && pending_iv.size() == 0 && drain_q.size() == 0)
          flush_active = 0;

        // busy bits rise only with a request taken
        if ((value[1] || value[3]) && !request_possible)
          fail($sformatf("STATUS %h: FLUSH_BUSY or BIST_BUSY set with no request taken", value));
        if (value[4] && !bist_possible)
          fail($sformatf("STATUS %h: BIST_DONE set with no BIST request taken since rst_n", value));
        if (!value[1] && !value[3])
          request_possible = 0;
        if (request_maybe) begin
          request_maybe = 0;
          bist_active   = value[3];
          flush_active  = value[1] && !value[3];
        end

        // Once the stop is sure, only a rollback of a busy flush may change
        // STATUS, by setting FLUSH_ROLLED_BACK
        if (refused_surely(apb_start)) begin
          if (stop_seen && ((value[27:0] ^ stop_status) & STOP_FIXED) != 0)
            fail($sformatf("STATUS %h after the fatal stop, %h at the stop", value, {4'd0, stop_status}));
          if (stop_seen && value[2] != stop_status[2]
              && !(value[2] && stop_status[1] && rollback_time >= stop_status_time))
            fail($sformatf("STATUS.FLUSH_ROLLED_BACK is %0b after the fatal stop with no rollback of a flush",
                           value[2]));
          stop_seen        = 1;
          stop_status      = value[27:0];
          stop_status_time = apb_start;
        end
      end
      12'h00C:
        if (config_uncertain && (value == 32'd256 || value == 32'(interval_limit())))
          interval_cfg = value;
        else if (value != (interval_cfg == 0 ? 32'd1 : 32'(interval_cfg))
            && !(apb_start < interval_change + 8 && value == 32'(interval_old)))
          fail($sformatf("INTERVAL reads %0d, expected %0d", value, interval_limit()));
      12'h010:
        if (config_uncertain && (value == 32'd4096 || value == 32'(watchdog_cfg)))
          watchdog_cfg = value;
        else if (value != 32'(watchdog_cfg))
          fail($sformatf("WATCHDOG reads %0d, expected %0d", value, watchdog_cfg));
      // ARM must fall with the corrupted write, the other fields may stay
      12'h014:
        if (value != 0 && value != (inject_value & 32'h0000_FFFF) && value != inject_value
            || value[16] && !inject_armed && inject_store != null && cyc > inject_definite)
          fail($sformatf("INJECT reads %h, written %h", value, inject_value));
      default: begin
        index = count_index(addr);
        if (index >= 0) begin
          if (value[31:16] != 0)
            fail($sformatf("count at %h has upper bits set: %h", addr, value));
          count_range(index, apb_start - 8, cyc + 8, low, high);
          if (index == REG_EARLY_ENDS && lead_q.size() > cut_point)
            high += 2;
          if (index == REG_INDEX_ERR) begin
            if (value != 0 && !double_injected)
              fail($sformatf("INDEX_ERR reads %0d", value));
          end else if (value < low || value > high)
            fail($sformatf("count at %h reads %0d, expected %0d to %0d", addr, value, low, high));
        end
      end
    endcase
  endtask

endmodule
