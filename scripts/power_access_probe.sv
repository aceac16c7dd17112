// ----------------------------------------------------------------------
// power_access_probe.sv   Macro accesses by kind and use
// ----------------------------------------------------------------------

module rlb_power_access_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KINDS = 24;

  typedef enum int {
    A_LOOKUP, A_STORE, A_SWEEP, A_OTHER,
    A_STORE_PLACED, A_STORE_REPROBE_STALL2, A_STORE_REPROBE_OTHER, A_STORE_DISCARDED,
    B_NEW, B_INVALIDATE, B_CLEAR, B_SWEEP, B_OTHER,
    LOG_LOOKUP, LOG_LOOKUP_USED, LOG_DRAIN, LOG_MERGE_READ, LOG_MERGE_READ_USED,
    LOG_NEW_WRITE, LOG_WRITE_BACK, LOG_OTHER, LOG_REQUEST_UNDER_LOOKUP,
    DRAIN_BEATS, CYCLES
  } kind_t;

  string names [KINDS] = '{
    "index A lookup probe", "index A store probe", "index A sweep probe", "index A other",
    "index A store probe placed", "index A store probe repeated by stall 2",
    "index A store probe repeated, other cause", "index A store probe discarded",
    "index B new entry", "index B invalidation", "index B clear", "index B sweep", "index B other",
    "log lookup read", "log lookup read with a byte used", "log drain read", "log merge read",
    "log merge read used", "log store write", "log merge write-back", "log other",
    "log request under a lookup claim", "drain beats sent", "clk cycles"
  };

  longint whole  [KINDS];
  longint window [KINDS];

  // Kind of each bank's registered request, one edge behind its cause
  int request_kind [4];

  bit in_window;

  task automatic count(kind_t kind, int amount = 1);
    whole[kind] += amount;
    if (in_window)
      window[kind] += amount;
  endtask

  initial begin
    foreach (whole[k]) begin
      whole[k]  = 0;
      window[k] = 0;
    end
    foreach (request_kind[b])
      request_kind[b] = LOG_OTHER;
  end

  always @(posedge rlb_tb.dut.clk) begin
    in_window = rlb_tb.measuring && rlb_tb.window_name == "virus";
    count(CYCLES);

    // Index port A, all four ways on one enable
    if (rlb_tb.dut.u_index.read_ce === 1'b1) begin
      if (rlb_tb.dut.u_index.lookup_probe)
        count(A_LOOKUP);
      else if (rlb_tb.dut.u_index.probe_issue && !rlb_tb.dut.u_index.probe_sweep)
        count(A_STORE);
      else if (rlb_tb.dut.u_index.probe_issue)
        count(A_SWEEP);
      else
        count(A_OTHER);
    end

    // Outcome of each store probe at its compare step
    if (rlb_tb.dut.u_index.compare_valid === 1'b1) begin
      if (rlb_tb.dut.u_index.discard)
        count(A_STORE_DISCARDED);
      else if (rlb_tb.dut.u_index.place)
        count(A_STORE_PLACED);
      else if (rlb_tb.dut.u_index.hazard)
        count(A_STORE_REPROBE_STALL2);
      else
        count(A_STORE_REPROBE_OTHER);
    end

    // Index port B of each way
    for (int w = 0; w < 4; w++)
      if (rlb_tb.dut.u_index.write_ce_d[w] === 1'b1) begin
        if (rlb_tb.dut.u_index.clearing)
          count(B_CLEAR);
        else if (rlb_tb.dut.u_index.sweep_write[w])
          count(B_SWEEP);
        else if (rlb_tb.dut.u_index.new_valid && rlb_tb.dut.u_index.new_way == 2'(w))
          count(B_NEW);
        else if (rlb_tb.dut.u_index.queue_pop[w])
          count(B_INVALIDATE);
        else
          count(B_OTHER);
      end

    // Log banks: the lookup's claim takes the bank in its own cycle, the
    // other requests were registered on the edge before
    for (int b = 0; b < 4; b++) begin
      if (rlb_tb.dut.u_log.lookup_claim[b] === 1'b1) begin
        count(LOG_LOOKUP);
        if (rlb_tb.dut.u_log.request_ce[b] === 1'b1)
          count(LOG_REQUEST_UNDER_LOOKUP);
      end else if (rlb_tb.dut.u_log.request_ce[b] === 1'b1) begin
        count(kind_t'(request_kind[b]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (rlb_tb.dut.u_log.queue_issue && rlb_tb.dut.u_log.queue_bank == 2'(b))
        request_kind[b] = rlb_tb.dut.u_log.new_valid ? LOG_NEW_WRITE : LOG_WRITE_BACK;
      else if (rlb_tb.dut.u_log.advance && rlb_tb.dut.u_log.need_read && rlb_tb.dut.u_log.head_bank == 2'(b))
        request_kind[b] = LOG_MERGE_READ;
      else if (rlb_tb.dut.u_log.drain_issue && rlb_tb.dut.u_log.drain_half == b[1]
               && rlb_tb.dut.u_log.drain_banks[b[0]])
        request_kind[b] = LOG_DRAIN;
      else
        request_kind[b] = LOG_OTHER;
    end

    // A merge read is used when neither the merge buffer nor a discard
    // takes its place at the merge step
    if (rlb_tb.dut.u_log.m_valid === 1'b1 && rlb_tb.dut.u_log.m_read === 1'b1
        && !rlb_tb.dut.u_log.discard && !rlb_tb.dut.u_log.buffer_hit)
      count(LOG_MERGE_READ_USED);

    // A lookup read is used when the response takes a byte of its entry
    if (rlb_tb.dut.u_lookup.stage_valid[5] === 1'b1)
      for (int h = 0; h < 2; h++) begin
        bit young;
        bit used;
        young = rlb_tb.dut.u_lookup.young[5] == 1'(h);
        used  = 0;
        if (rlb_tb.dut.u_lookup.hit[5][h] && rlb_tb.dut.u_lookup.usable[h])
          for (int i = 0; i < 8; i++)
            if (!rlb_tb.dut.u_lookup.found_mask[5][i] && rlb_tb.dut.u_lookup.entry[h][93 + i]
                && (young || !(rlb_tb.dut.u_lookup.usable[1 - h]
                               && rlb_tb.dut.u_lookup.entry[1 - h][93 + i])))
              used = 1;
        if (used)
          count(LOG_LOOKUP_USED);
      end

    if (rlb_tb.dut.m_axi_wvalid === 1'b1 && rlb_tb.dut.m_axi_wready === 1'b1)
      count(DRAIN_BEATS);
  end

  final begin
    for (int k = 0; k < KINDS; k++)
      $display("ACCESS %-44s whole %8d  window %8d", names[k], whole[k], window[k]);
  end

endmodule

bind rlb_tb rlb_power_access_probe u_power_access_probe ();
