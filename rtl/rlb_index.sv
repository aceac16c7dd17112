// ----------------------------------------------------------------------
// rlb_index.sv   Four-way hashed index of the log
// ----------------------------------------------------------------------

module rlb_index #(
  parameter int PW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Macro test
  input  logic          bist_en,
  input  logic          bist_rd_ce,
  input  logic [8:0]    bist_rd_addr,
  input  logic          bist_wr_ce,
  input  logic [8:0]    bist_wr_addr,
  input  logic [31:0]   bist_wr_data,
  input  logic          bist_capture,
  input  logic          bist_compare,
  input  logic          bist_expected,
  output logic [3:0]    bist_mismatch,

  // Clear and sweep
  input  logic          clear_start,
  output logic          clear_busy,
  input  logic          sweep_start,
  input  logic [1:0]    sweep_discard,
  output logic          sweep_busy,
  input  logic          discard,

  // Lookup probe and compare
  input  logic          lookup_probe,
  input  logic [8:0]    lookup_set,
  output logic [127:0]  probe_words,

  // Staging side
  input  logic          store_enable,
  input  logic          probe_avail,
  input  logic [28:0]   probe_addr,
  input  logic [PW:0]   probe_index,
  output logic          probe_take,
  output logic          replay,
  output logic [PW:0]   replay_index,

  // Open interval
  input  logic          open_valid,
  input  logic          open_half,
  input  logic [10:0]   alloc_count,
  input  logic          first_store,
  output logic          early_end,

  // Placement towards the log
  input  logic          place_room,
  input  logic          pending_new,
  output logic [8:0]    compare_set,
  output logic          place,
  output logic          place_new,
  output logic [10:0]   place_slot,
  output logic [1:0]    place_way,
  output logic [8:0]    place_set,
  output logic [PW:0]   place_index,
  output logic          place_first,

  // New entries from the log, invalidations from the drain
  input  logic          new_valid,
  input  logic [1:0]    new_way,
  input  logic [8:0]    new_set,
  input  logic [31:0]   new_word,
  input  logic          inval_valid,
  input  logic [1:0]    inval_way,
  input  logic [8:0]    inval_set,
  output logic          inval_room,
  output logic          inval_idle
);

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic        read_ce;
  logic [8:0]  read_set;
  logic [31:0] read_data [4];
  logic        write_ce_d   [4];
  logic [8:0]  write_set_d  [4];
  logic [31:0] write_word_d [4];
  logic        write_ce_q   [4];
  logic [8:0]  write_set_q  [4];
  logic [31:0] write_word_q [4];

  for (genvar w = 0; w < 4; w++) begin : g_way
    rlb_sram_2p512x32 u_sram (
      .clk          (clk),
      .rd_ce        (read_ce),
      .rd_addr      (read_set),
      .rd_data      (read_data[w]),
      .wr_ce        (write_ce_q[w]),
      .wr_addr      (write_set_q[w]),
      .wr_data      (write_word_q[w]),
      .bist_en      (bist_en),
      .bist_rd_ce   (bist_rd_ce),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_ce   (bist_wr_ce),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data)
    );
  end

  // ----------------------------------------------------------------------
  // Probe stage (port A)
  // ----------------------------------------------------------------------

  logic        probe_valid;
  logic        probe_sweep;
  logic [8:0]  probe_set;
  logic [19:0] probe_tag;
  logic [PW:0] probe_slot_index;
  logic        probe_issue;
  logic        probe_load;
  logic [8:0]  staged_set;
  logic [9:0]  sweep_issued;
  logic        sweep_reading;

  rlb_hash u_hash (
    .address (probe_addr),
    .set     (staged_set)
  );

  // A lookup takes port A first. The hash sits in front of the address
  // pins on the lookup side only, because the lookup has no spare cycle.
  assign read_ce     = lookup_probe | probe_valid;
  assign read_set    = lookup_probe ? lookup_set : probe_set;
  assign probe_issue = probe_valid & ~lookup_probe;

  assign sweep_reading = sweep_busy & ~sweep_issued[9];
  assign probe_load    = (~probe_valid | probe_issue) & ~replay & ~discard
                       & (sweep_reading | (store_enable & probe_avail & ~sweep_busy));
  assign probe_take    = probe_load & ~sweep_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_sweep <= 1'b0;
    end else if (probe_load) begin
      probe_valid <= 1'b1;
      probe_sweep <= sweep_busy;
    end else if (probe_issue || replay || discard) begin
      probe_valid <= 1'b0;
      probe_sweep <= 1'b0;
    end
  end

  logic probe_clk;

  rlb_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_set        <= sweep_busy ? sweep_issued[8:0] : staged_set;
    probe_tag        <= probe_addr[28:9];
    probe_slot_index <= probe_index;
  end

  // ----------------------------------------------------------------------
  // Read stage and capture
  // ----------------------------------------------------------------------

  logic        read_store;
  logic        read_sweep;
  logic        read_latched;
  logic [8:0]  read_set_q;
  logic [19:0] read_tag;
  logic [PW:0] read_slot_index;
  logic        history_ce   [4];
  logic [8:0]  history_set  [4];
  logic [31:0] history_word [4];
  logic        bypass_q     [4];
  logic [31:0] bypass_word_q[4];
  logic        late_q       [4];
  logic        next_q       [4];
  logic [31:0] captured     [4];
  logic        capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_store   <= 1'b0;
      read_sweep   <= 1'b0;
      read_latched <= 1'b0;
    end else begin
      read_store   <= probe_issue & ~probe_sweep & ~replay & ~discard;
      read_sweep   <= probe_issue & probe_sweep;
      read_latched <= read_ce;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q      <= read_set;
    read_tag        <= probe_tag;
    read_slot_index <= probe_slot_index;
  end

  // Port B writes latched on each edge, kept for the bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        history_ce[w] <= 1'b0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        history_ce[w] <= write_ce_q[w];
      end
    end
  end

  // The history and bypass words are read only behind their write enables
  for (genvar w = 0; w < 4; w++) begin : g_history
    logic history_clk;
    logic bypass_clk;

    rlb_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (write_ce_q[w]),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [8:0]  set_q;
    logic [31:0] word_q;
    logic [31:0] bypass_word;

    always_ff @(posedge history_clk) begin
      set_q  <= write_set_q[w];
      word_q <= write_word_q[w];
    end

    rlb_clock_gate u_bypass_gate (
      .clk         (clk),
      .enable      (history_ce[w]),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      bypass_word <= word_q;
    end

    assign history_set[w]   = set_q;
    assign history_word[w]  = word_q;
    assign bypass_word_q[w] = bypass_word;
  end

  // A read of a word written on the same edge is undefined, so the
  // written word replaces it. A store compare also takes the writes of the
  // two edges after its read, so it probes again only for an index write
  // that lands after the compare.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      bypass_q[w] <= history_ce[w] && history_set[w] == read_set_q;
      late_q[w]   <= write_ce_q[w] && write_set_q[w] == read_set_q;
      next_q[w]   <= write_ce_d[w] && write_set_d[w] == read_set_q;
    end
  end

  rlb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_latched | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int w = 0; w < 4; w++) begin
      captured[w] <= read_data[w];
    end
  end

  // BIST read check
  for (genvar w = 0; w < 4; w++) begin : g_check
    rlb_bist_compare #(
      .WIDTH (32)
    ) u_compare (
      .clk      (clk),
      .rst_n    (rst_n),
      .compare  (bist_compare),
      .expected (bist_expected),
      .data     (captured[w]),
      .mismatch (bist_mismatch[w])
    );
  end

  logic [31:0] read_word [4];
  logic [31:0] word      [4];

  // Lookups keep the word of their read edge, so an entry drained at the
  // response edge is still found by a lookup accepted on that edge.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_word[w]            = bypass_q[w] ? bypass_word_q[w] : captured[w];
      word[w]                 = next_q[w] ? write_word_q[w] : late_q[w] ? history_word[w] : read_word[w];
      probe_words[32*w +: 32] = read_word[w];
    end
  end

  // ----------------------------------------------------------------------
  // Compare stage of a store
  // ----------------------------------------------------------------------

  logic        compare_valid;
  logic        compare_sweep;
  logic [19:0] compare_tag;
  logic [PW:0] compare_index;
  logic [3:0]  hit_open;
  logic [3:0]  free;
  logic        hit;
  logic [1:0]  hit_way;
  logic [1:0]  free_way;
  logic        set_full;
  logic        half_full;
  logic        hazard;
  logic        allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_sweep <= 1'b0;
    end else begin
      compare_valid <= read_store & ~replay & ~discard;
      compare_sweep <= read_sweep;
    end
  end

  always_ff @(posedge clk) begin
    compare_set   <= read_set_q;
    compare_tag   <= read_tag;
    compare_index <= read_slot_index;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_open[w] = word[w][31] && word[w][30:11] == compare_tag && word[w][10] == open_half;
      free[w]     = ~word[w][31];
    end
    hit     = |hit_open;
    hit_way = hit_open[0] ? 2'd0 : hit_open[1] ? 2'd1 : hit_open[2] ? 2'd2 : 2'd3;
  end

  // First free way counted from the slot's own way
  always_comb begin
    logic [1:0] start;
    logic       found;
    start    = alloc_count[1:0];
    found    = 1'b0;
    free_way = start;
    for (int k = 0; k < 4; k++) begin
      if (!found && free[2'(start + 2'(k))]) begin
        free_way = 2'(start + 2'(k));
        found    = 1'b1;
      end
    end
  end

  assign set_full  = ~|free;
  assign half_full = alloc_count[10];

  // An older store to this set whose index write has not been issued by
  // the compare makes the word stale, so the store probes again.
  assign hazard  = pending_new;
  assign allowed = compare_valid & open_valid & ~hazard & place_room & ~discard;

  assign place        = allowed & (hit | (~set_full & ~half_full));
  assign early_end    = allowed & ~hit & (set_full | half_full);
  assign replay       = compare_valid & ~place & ~discard;
  assign replay_index = compare_index;

  assign place_new   = ~hit;
  assign place_way   = hit ? hit_way : free_way;
  assign place_slot  = hit ? word[hit_way][10:0] : {open_half, alloc_count[0], alloc_count[9:1]};
  assign place_set   = compare_set;
  assign place_index = compare_index;
  assign place_first = first_store;

  // ----------------------------------------------------------------------
  // Sweep after a rollback
  // ----------------------------------------------------------------------

  logic [2:0] sweep_tail;
  logic [3:0] sweep_write;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sweep_write[w] = compare_sweep & word[w][31] & sweep_discard[word[w][10]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy   <= 1'b0;
      sweep_issued <= '0;
      sweep_tail   <= '0;
    end else if (sweep_start) begin
      sweep_busy   <= 1'b1;
      sweep_issued <= '0;
      sweep_tail   <= '0;
    end else if (sweep_busy) begin
      if (probe_load) begin
        sweep_issued <= sweep_issued + 1'b1;
      end
      // The last set is read, compared and written in the tail cycles
      if (sweep_issued[9]) begin
        sweep_tail <= sweep_tail + 1'b1;
        if (sweep_tail == 3'd5) begin
          sweep_busy <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Clear after reset and test
  // ----------------------------------------------------------------------

  logic [9:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy  <= 1'b1;
      clear_count <= '0;
    end else if (clear_start) begin
      clear_busy  <= 1'b1;
      clear_count <= '0;
    end else if (clear_busy) begin
      if (clear_count[9]) begin
        clear_busy <= 1'b0;
      end else begin
        clear_count <= clear_count + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Invalidation queues and port B arbitration
  // ----------------------------------------------------------------------

  logic [8:0] queue_set   [4][4];
  logic [2:0] queue_count [4];
  logic [1:0] queue_head  [4];
  logic [1:0] queue_tail  [4];
  logic [3:0] queue_pop;
  logic [3:0] queue_push;
  logic [3:0] inval_issued;
  logic       clearing;

  assign clearing = clear_busy & ~clear_count[9] & ~clear_start;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      queue_push[w] = inval_valid && inval_way == 2'(w);
      queue_pop[w]  = queue_count[w] != 3'd0 && !clearing && !sweep_write[w]
                    && !(new_valid && new_way == 2'(w));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        queue_count[w] <= '0;
        queue_head[w]  <= '0;
        queue_tail[w]  <= '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        queue_count[w] <= queue_count[w] + 3'(queue_push[w]) - 3'(queue_pop[w]);
        if (queue_push[w]) begin
          queue_tail[w] <= queue_tail[w] + 1'b1;
        end
        if (queue_pop[w]) begin
          queue_head[w] <= queue_head[w] + 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_queue
    logic queue_clk;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push[w]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [8:0] set_q [4];

    always_ff @(posedge queue_clk) begin
      set_q[queue_tail[w]] <= inval_set;
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign queue_set[w][k] = set_q[k];
    end
  end

  // Next write of each way, which the compare bypass also reads
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_ce_d[w] = clearing | sweep_write[w] | (new_valid && new_way == 2'(w)) | queue_pop[w];
      if (clearing) begin
        write_set_d[w]  = clear_count[8:0];
        write_word_d[w] = '0;
      end else if (sweep_write[w]) begin
        write_set_d[w]  = compare_set;
        write_word_d[w] = '0;
      end else if (new_valid && new_way == 2'(w)) begin
        write_set_d[w]  = new_set;
        write_word_d[w] = new_word;
      end else begin
        write_set_d[w]  = queue_set[w][queue_head[w]];
        write_word_d[w] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        write_ce_q[w] <= 1'b0;
      end
      inval_issued <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        write_ce_q[w] <= write_ce_d[w];
      end
      inval_issued <= queue_pop;
    end
  end

  // Write address and word of each way, used only behind write_ce_q
  for (genvar w = 0; w < 4; w++) begin : g_write
    logic write_clk;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_ce_d[w]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    logic [8:0]  set_q;
    logic [31:0] word_q;

    always_ff @(posedge write_clk) begin
      set_q  <= write_set_d[w];
      word_q <= write_word_d[w];
    end

    assign write_set_q[w]  = set_q;
    assign write_word_q[w] = word_q;
  end

  always_comb begin
    inval_room = 1'b1;
    inval_idle = ~|inval_issued;
    for (int w = 0; w < 4; w++) begin
      inval_room = inval_room & (queue_count[w] <= 3'd2);
      inval_idle = inval_idle & (queue_count[w] == 3'd0);
    end
  end

endmodule
