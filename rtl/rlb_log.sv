// ----------------------------------------------------------------------
// rlb_log.sv   Log banks, store merge and write-back
// ----------------------------------------------------------------------

module rlb_log #(
  parameter int PW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Macro test
  input  logic          bist_en,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [8:0]    bist_addr,
  input  logic [63:0]   bist_wdata,
  input  logic          bist_capture,
  input  logic          bist_compare,
  input  logic          bist_expected,
  output logic [7:0]    bist_mismatch,

  // Lookup reads, decided in the lookup's compare cycle
  input  logic [3:0]    lookup_claim,
  input  logic [35:0]   lookup_row,
  input  logic          block_next,

  // Drain reads
  input  logic          drain_issue,
  input  logic          drain_half,
  input  logic [1:0]    drain_banks,
  input  logic [8:0]    drain_row,

  // Decoded reads, one register per bank
  output logic [411:0]  decoded,
  output logic [3:0]    decoded_single,
  output logic [3:0]    decoded_double,

  // Placement from the index
  input  logic          place,
  input  logic          place_new,
  input  logic [10:0]   place_slot,
  input  logic [1:0]    place_way,
  input  logic [8:0]    place_set,
  input  logic [PW:0]   place_index,
  input  logic          place_first,
  output logic          place_room,
  input  logic [8:0]    compare_set,
  output logic          pending_new,

  // Staging read and release
  output logic [PW:0]   read_index,
  input  logic [28:0]   read_addr,
  input  logic [63:0]   read_data,
  input  logic [7:0]    read_strb,
  output logic          release_head,

  // Lead signature fold
  output logic          fold_valid,
  output logic          fold_restart,
  output logic          fold_half,
  output logic [31:0]   fold_addr,
  output logic [63:0]   fold_data,
  output logic [7:0]    fold_strb,

  // Write-back done
  output logic          write_done,
  output logic          write_half,
  output logic          busy,

  // New index entries
  output logic          new_valid,
  output logic [1:0]    new_way,
  output logic [8:0]    new_set,
  output logic [31:0]   new_word,

  // Error injection
  input  logic          inject_armed,
  input  logic          inject_enable_a,
  input  logic [6:0]    inject_bit_a,
  input  logic          inject_enable_b,
  input  logic [6:0]    inject_bit_b,
  output logic          inject_consumed,

  input  logic          discard,
  input  logic          flush_merge,
  output logic          store_corrected,
  output logic          store_uncorrectable,
  output logic          store_index_error
);

  // ----------------------------------------------------------------------
  // Bank requests and macros
  // ----------------------------------------------------------------------

  logic         request_ce  [4];
  logic         request_we  [4];
  logic [8:0]   request_row [4];
  logic [110:0] write_data_q;
  logic         macro_ce    [4];
  logic [8:0]   macro_row   [4];
  logic [63:0]  rdata       [8];
  logic         read_latched[4];
  logic         capture_fresh[4];
  logic [110:0] captured    [4];

  // Requests are registered a cycle ahead. A lookup drives its row straight
  // from its tag compare, and nothing else is requested in that cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      macro_ce[b]  = lookup_claim[b] | request_ce[b];
      macro_row[b] = lookup_claim[b] ? lookup_row[9*b +: 9] : request_row[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic capture_clk;
    logic high_clk;
    logic decode_clk;
    logic [102:0] corrected;
    logic         single_error;
    logic         double_error;

    rlb_sram_1p512x64 u_low (
      .clk        (clk),
      .ce         (macro_ce[b]),
      .we         (request_we[b]),
      .addr       (macro_row[b]),
      .wdata      (write_data_q[63:0]),
      .rdata      (rdata[2*b]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    rlb_sram_1p512x64 u_high (
      .clk        (clk),
      .ce         (macro_ce[b]),
      .we         (request_we[b]),
      .addr       (macro_row[b]),
      .wdata      ({17'b0, write_data_q[110:64]}),
      .rdata      (rdata[2*b+1]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    // Capture beside the macro pins
    rlb_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_latched[b] | bist_capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [110:0] captured_q;

    always_ff @(posedge capture_clk) begin
      captured_q <= {rdata[2*b+1][46:0], rdata[2*b]};
    end

    assign captured[b] = captured_q;

    // Bits 127:111 are zero in function and matter only to BIST
    rlb_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (bist_capture),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [16:0] captured_high_q;

    always_ff @(posedge high_clk) begin
      captured_high_q <= rdata[2*b+1][63:47];
    end

    // BIST read check
    rlb_bist_compare #(
      .WIDTH (64)
    ) u_low_compare (
      .clk      (clk),
      .rst_n    (rst_n),
      .compare  (bist_compare),
      .expected (bist_expected),
      .data     (captured_q[63:0]),
      .mismatch (bist_mismatch[2*b])
    );

    rlb_bist_compare #(
      .WIDTH (64)
    ) u_high_compare (
      .clk      (clk),
      .rst_n    (rst_n),
      .compare  (bist_compare),
      .expected (bist_expected),
      .data     ({captured_high_q, captured_q[110:64]}),
      .mismatch (bist_mismatch[2*b+1])
    );

    rlb_ecc_dec u_decode (
      .data         (captured[b][102:0]),
      .check        (captured[b][110:103]),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );

    rlb_clock_gate u_decode_gate (
      .clk         (clk),
      .enable      (capture_fresh[b]),
      .test_enable (scan_en),
      .gated_clk   (decode_clk)
    );

    logic [102:0] decoded_q;
    logic         single_q;
    logic         double_q;

    always_ff @(posedge decode_clk) begin
      decoded_q <= corrected;
      single_q  <= single_error;
      double_q  <= double_error;
    end

    assign decoded[103*b +: 103] = decoded_q;
    assign decoded_single[b]     = single_q;
    assign decoded_double[b]     = double_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        read_latched[b]  <= 1'b0;
        capture_fresh[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_latched[b]  <= macro_ce[b] & ~request_we[b];
        capture_fresh[b] <= read_latched[b];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Placed stores waiting for their bank read
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        is_new;
    logic [10:0] slot;
    logic [1:0]  way;
    logic [8:0]  set;
    logic [PW:0] index;
    logic        first;
  } store_t;

  store_t     waiting [2];
  logic [1:0] waiting_valid;
  logic       waiting_head;
  logic       waiting_tail;
  store_t     head;
  logic       head_valid;
  logic       merge_known;
  logic       need_read;
  logic [1:0] head_bank;
  logic       advance;
  logic [3:0] in_flight;
  logic [3:0] queue_bound;

  assign head       = waiting[waiting_head];
  assign head_valid = waiting_valid[waiting_head];
  assign head_bank  = head.slot[10:9];
  assign place_room = ~&waiting_valid;

  logic       queue_issue;
  logic [1:0] queue_bank;
  logic       read_clear;

  // Write-backs go first, since they are older
  assign need_read  = ~head.is_new & ~merge_known;
  assign read_clear = ~block_next & ~(queue_issue & queue_bank == head_bank);
  assign advance    = head_valid & ~discard & (queue_bound <= 4'd5)
                    & (~need_read | (read_clear & in_flight <= 4'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= '0;
      waiting_head  <= 1'b0;
      waiting_tail  <= 1'b0;
    end else if (discard) begin
      waiting_valid <= '0;
      waiting_head  <= 1'b0;
      waiting_tail  <= 1'b0;
    end else begin
      if (place) begin
        waiting_valid[waiting_tail] <= 1'b1;
        waiting_tail                <= ~waiting_tail;
      end
      if (advance) begin
        waiting_valid[waiting_head] <= 1'b0;
        waiting_head                <= ~waiting_head;
      end
    end
  end

  logic waiting_clk;

  rlb_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (place),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting[waiting_tail] <= '{is_new: place_new, slot: place_slot, way: place_way,
                               set: place_set, index: place_index, first: place_first};
  end

  // ----------------------------------------------------------------------
  // Read, capture and decode stages
  // ----------------------------------------------------------------------

  store_t a_store;
  store_t b_store;
  store_t d_store;
  store_t m_store;
  logic   a_valid;
  logic   b_valid;
  logic   d_valid;
  logic   m_valid;
  logic   a_read;
  logic   b_read;
  logic   d_read;
  logic   m_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      d_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      a_valid <= advance;
      b_valid <= a_valid & ~discard;
      d_valid <= b_valid & ~discard;
      m_valid <= d_valid & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    a_store <= head;
    a_read  <= need_read;
    b_store <= a_store;
    b_read  <= a_read;
    d_store <= b_store;
    d_read  <= b_read;
    m_store <= d_store;
    m_read  <= d_read;
  end

  // An entry found in the merge buffer before the read is copied along, as
  // it can leave the buffer before the merge step.
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strb;
    logic        poison;
  } copy_t;

  logic [63:0] early_data;
  logic [7:0]  early_strb;
  logic        early_poison;
  copy_t       copy [4];
  copy_t       copy_in [4];
  logic [3:0]  copy_load;

  assign copy_in[0]   = '{data: early_data, strb: early_strb, poison: early_poison};
  assign copy_in[1]   = copy[0];
  assign copy_in[2]   = copy[1];
  assign copy_in[3]   = copy[2];
  assign copy_load[0] = advance & merge_known;
  // The merge step reads a copy only for a hit, so a new entry's stages
  // leave the copies as they were.
  assign copy_load[1] = a_valid & ~a_read & ~a_store.is_new;
  assign copy_load[2] = b_valid & ~b_read & ~b_store.is_new;
  assign copy_load[3] = d_valid & ~d_read & ~d_store.is_new;

  for (genvar s = 0; s < 4; s++) begin : g_copy
    logic  copy_clk;
    copy_t copy_q;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_load[s]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= copy_in[s];
    end

    assign copy[s] = copy_q;
  end

  // ----------------------------------------------------------------------
  // Merge step
  // ----------------------------------------------------------------------

  logic [28:0]  m_addr;
  logic [63:0]  m_data;
  logic [7:0]   m_strb;
  logic         buffer_hit;
  logic [63:0]  buffer_data;
  logic [7:0]   buffer_strb;
  logic         buffer_poison;
  logic [102:0] bank_entry;
  logic         bank_single;
  logic         bank_double;
  logic         address_match;
  logic [63:0]  old_data;
  logic [7:0]   old_strb;
  logic         old_poison;
  logic [63:0]  merged_data;
  logic [7:0]   merged_strb;
  logic         merge_step;

  assign read_index = d_store.index;

  logic m_clk;

  rlb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_addr <= read_addr;
    m_data <= read_data;
    m_strb <= read_strb;
  end

  assign merge_step = m_valid & ~discard;

  rlb_merge_buffer u_merge_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (discard | flush_merge),
    .early_slot    (head.slot),
    .early_hit     (merge_known),
    .early_data    (early_data),
    .early_strb    (early_strb),
    .early_poison  (early_poison),
    .slot          (m_store.slot),
    .hit           (buffer_hit),
    .hit_data      (buffer_data),
    .hit_strb      (buffer_strb),
    .hit_poison    (buffer_poison),
    .update        (merge_step),
    .update_data   (merged_data),
    .update_strb   (merged_strb),
    .update_poison (old_poison)
  );

  assign bank_entry    = decoded[103*m_store.slot[10:9] +: 103];
  assign bank_single   = decoded_single[m_store.slot[10:9]];
  assign bank_double   = decoded_double[m_store.slot[10:9]];
  assign address_match = bank_entry[92:64] == m_addr;

  // The newest copy wins: the merge buffer, then the word read. A word
  // whose address does not match is an index error and counts as empty.
  always_comb begin
    old_data   = '0;
    old_strb   = '0;
    old_poison = 1'b0;
    if (!m_store.is_new) begin
      if (buffer_hit) begin
        old_data   = buffer_data;
        old_strb   = buffer_strb;
        old_poison = buffer_poison;
      end else if (!m_read) begin
        old_data   = copy[3].data;
        old_strb   = copy[3].strb;
        old_poison = copy[3].poison;
      end else if (bank_double || address_match) begin
        old_data   = bank_entry[63:0];
        old_strb   = bank_entry[100:93];
        old_poison = bank_double;
      end
    end
    for (int i = 0; i < 8; i++) begin
      merged_data[8*i +: 8] = m_strb[i] ? m_data[8*i +: 8] : old_data[8*i +: 8];
    end
    merged_strb = old_strb | m_strb;
  end

  // A younger hit on the slot being merged reaches its own merge step with
  // the slot still in the merge buffer, since its read or copy is older.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !m_valid || buffer_hit
                   || !$past(merge_step && d_valid && !d_store.is_new && d_store.slot == m_store.slot, 1));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !m_valid || buffer_hit
                   || !$past(merge_step && b_valid && !b_store.is_new && b_store.slot == m_store.slot, 2));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !m_valid || buffer_hit
                   || !$past(merge_step && a_valid && !a_store.is_new && a_store.slot == m_store.slot, 3));

  assign store_corrected     = merge_step & ~m_store.is_new & ~buffer_hit & m_read & bank_single;
  assign store_uncorrectable = merge_step & ~m_store.is_new & ~buffer_hit & m_read & bank_double;
  assign store_index_error   = merge_step & ~m_store.is_new & ~buffer_hit & m_read & ~bank_double & ~address_match;

  assign fold_valid   = merge_step;
  assign fold_restart = merge_step & m_store.first;
  assign fold_half    = m_store.slot[10];
  assign fold_addr    = {m_addr, 3'b000};
  assign fold_data    = m_data;
  assign fold_strb    = m_strb;

  // ----------------------------------------------------------------------
  // Write queue
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [102:0] entry;
    logic         poison;
    logic         is_new;
    logic [10:0]  slot;
    logic [8:0]   set;
  } write_t;

  localparam int QUEUE = 6;

  write_t           queue [QUEUE];
  logic [QUEUE-1:0] queue_valid;
  logic [3:0]       queue_count;
  write_t           queue_in;
  logic [QUEUE-1:0] valid_above;
  logic [QUEUE-1:0] valid_below;
  logic [QUEUE-1:0] queue_fill;
  logic [QUEUE-1:0] queue_load;
  logic             write_valid;
  logic             write_half_q;

  // The queue shifts towards entry 0, so the next write always comes from
  // the same flops and needs no read multiplexer. Valid is a thermometer.
  assign queue_bank  = queue[0].slot[10:9];
  assign queue_issue = queue_valid[0] & ~block_next & ~discard;

  assign queue_in = '{entry: {m_store.way, merged_strb, m_addr, merged_data},
                      poison: old_poison, is_new: m_store.is_new,
                      slot: m_store.slot, set: m_store.set};

  // A merged entry joins behind the last valid one, which moves down a
  // place in a cycle that issues
  assign valid_above = {1'b0, queue_valid[QUEUE-1:1]};
  assign valid_below = {queue_valid[QUEUE-2:0], 1'b1};
  assign queue_fill  = queue_issue ? {QUEUE{merge_step}} & queue_valid & ~valid_above
                                   : {QUEUE{merge_step}} & ~queue_valid & valid_below;
  assign queue_load  = queue_fill | ({QUEUE{queue_issue}} & valid_above);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_valid <= '0;
    end else if (discard) begin
      queue_count <= '0;
      queue_valid <= '0;
    end else begin
      queue_count <= queue_count + 4'(merge_step) - 4'(queue_issue);
      if (merge_step && !queue_issue) begin
        queue_valid <= {queue_valid[QUEUE-2:0], 1'b1};
      end else if (queue_issue && !merge_step) begin
        queue_valid <= {1'b0, queue_valid[QUEUE-1:1]};
      end
    end
  end

  for (genvar k = 0; k < QUEUE; k++) begin : g_queue
    logic   queue_clk;
    write_t queue_q;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    if (k == QUEUE - 1) begin : g_last
      always_ff @(posedge queue_clk) begin
        queue_q <= queue_in;
      end
    end else begin : g_inner
      always_ff @(posedge queue_clk) begin
        queue_q <= queue_fill[k] ? queue_in : queue[k+1];
      end
    end

    assign queue[k] = queue_q;
  end

  // A hit that misses the merge buffer must not have an older write-back
  // of its slot still queued, because its read or copy would then be stale.
  for (genvar k = 0; k < QUEUE; k++) begin : g_stale_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !merge_step || m_store.is_new || buffer_hit
                     || !(queue_valid[k] && queue[k].slot == m_store.slot));
  end

  // A store that reads its bank waits until at most four stores are between
  // the read and the write-back, so an entry still to be written is in the
  // merge buffer when this store reaches the merge step.
  // Every store past the read stage ends in the write queue, which must
  // hold them all. The queue is six deep, so stores keep flowing while
  // lookups take every other bank cycle.
  always_comb begin
    queue_bound = 4'(a_valid) + 4'(b_valid) + 4'(d_valid) + 4'(m_valid) + 4'(queue_count);
    in_flight   = queue_bound + 4'(write_valid);
  end

  // ----------------------------------------------------------------------
  // Encode and bank requests
  // ----------------------------------------------------------------------

  logic [7:0]   check;
  logic [110:0] code_word;
  logic [110:0] flip;
  logic         write_clk;

  rlb_ecc_enc u_encode (
    .data  (queue[0].entry),
    .check (check)
  );

  always_comb begin
    flip = '0;
    if (inject_armed) begin
      if (inject_enable_a) begin
        flip = flip | (111'(1) << inject_bit_a);
      end
      if (inject_enable_b) begin
        flip = flip | (111'(1) << inject_bit_b);
      end
    end
    // A poisoned entry gets check bits 0 and 1 inverted
    code_word = {check ^ {6'b0, {2{queue[0].poison}}}, queue[0].entry} ^ flip;
  end

  assign inject_consumed = queue_issue & inject_armed;

  rlb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (queue_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= code_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        request_ce[b] <= 1'b0;
        request_we[b] <= 1'b0;
      end
      write_valid  <= 1'b0;
      write_half_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        request_ce[b] <= (queue_issue && queue_bank == 2'(b))
                       | (advance && need_read && head_bank == 2'(b))
                       | (drain_issue && drain_half == b[1] && drain_banks[b[0]]);
        request_we[b] <= queue_issue && queue_bank == 2'(b);
      end
      write_valid  <= queue_issue;
      write_half_q <= queue[0].slot[10];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (queue_issue && queue_bank == 2'(b)) begin
        request_row[b] <= queue[0].slot[8:0];
      end else if (advance && need_read && head_bank == 2'(b)) begin
        request_row[b] <= head.slot[8:0];
      end else if (drain_issue && drain_half == b[1] && drain_banks[b[0]]) begin
        request_row[b] <= drain_row;
      end
    end
  end

  // New index entry, written on the edge of its log write
  assign new_valid = queue_issue & queue[0].is_new;
  assign new_way   = queue[0].entry[102:101];
  assign new_set   = queue[0].set;
  assign new_word  = {1'b1, queue[0].entry[92:73], queue[0].slot};

  assign release_head = write_valid;
  assign write_done   = write_valid;
  assign write_half   = write_half_q;

  // ----------------------------------------------------------------------
  // Hazard towards the index compare
  // ----------------------------------------------------------------------

  always_comb begin
    pending_new = 1'b0;
    for (int k = 0; k < 2; k++) begin
      pending_new = pending_new | (waiting_valid[k] && waiting[k].is_new && waiting[k].set == compare_set);
    end
    pending_new = pending_new | (a_valid && a_store.is_new && a_store.set == compare_set);
    pending_new = pending_new | (b_valid && b_store.is_new && b_store.set == compare_set);
    pending_new = pending_new | (d_valid && d_store.is_new && d_store.set == compare_set);
    pending_new = pending_new | (m_valid && m_store.is_new && m_store.set == compare_set);
    for (int k = 0; k < QUEUE; k++) begin
      pending_new = pending_new | (queue_valid[k] && queue[k].is_new && queue[k].set == compare_set);
    end
  end

  assign busy = (|waiting_valid) | a_valid | b_valid | d_valid | m_valid | (queue_count != 4'd0) | write_valid;

endmodule
