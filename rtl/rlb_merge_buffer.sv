// ----------------------------------------------------------------------
// rlb_merge_buffer.sv   Last four merged or written log entries
// ----------------------------------------------------------------------

module rlb_merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // Early check before the bank read
  input  logic [10:0] early_slot,
  output logic        early_hit,
  output logic [63:0] early_data,
  output logic [7:0]  early_strb,
  output logic        early_poison,

  // Check and update at the merge step
  input  logic [10:0] slot,
  output logic        hit,
  output logic [63:0] hit_data,
  output logic [7:0]  hit_strb,
  output logic        hit_poison,
  input  logic        update,
  input  logic [63:0] update_data,
  input  logic [7:0]  update_strb,
  input  logic        update_poison
);

  logic [3:0]  valid;
  logic [10:0] entry_slot   [4];
  logic [63:0] entry_data   [4];
  logic [7:0]  entry_strb   [4];
  logic        entry_poison [4];
  logic [1:0]  age          [4];
  logic [1:0]  hit_age;
  logic [3:0]  match;
  logic [3:0]  early_match;
  logic [3:0]  write;

  // A slot is held at most once, so every match is unique
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      match[k]       = valid[k] && entry_slot[k] == slot;
      early_match[k] = valid[k] && entry_slot[k] == early_slot;
    end
    hit        = |match;
    early_hit  = |early_match;
    hit_data   = '0;
    hit_strb   = '0;
    hit_poison = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit_data   = hit_data | ({64{match[k]}} & entry_data[k]);
      hit_strb   = hit_strb | ({8{match[k]}} & entry_strb[k]);
      hit_poison = hit_poison | (match[k] & entry_poison[k]);
    end
    early_data   = '0;
    early_strb   = '0;
    early_poison = 1'b0;
    for (int k = 0; k < 4; k++) begin
      early_data   = early_data | ({64{early_match[k]}} & entry_data[k]);
      early_strb   = early_strb | ({8{early_match[k]}} & entry_strb[k]);
      early_poison = early_poison | (early_match[k] & entry_poison[k]);
    end
    hit_age = '0;
    for (int k = 0; k < 4; k++) begin
      hit_age = hit_age | ({2{match[k]}} & age[k]);
    end
    for (int k = 0; k < 4; k++) begin
      write[k] = update & (hit ? match[k] : age[k] == 2'd3);
    end
  end

  // Replacement by age of the last write. A merge makes its entry the
  // youngest again, because a store still ahead of it in the pipeline may
  // carry an older copy of that entry and must find the newer one here.
  // The ages stay a permutation, and empty entries are always the oldest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int k = 0; k < 4; k++) begin
        age[k] <= 2'(k);
      end
    end else if (flush) begin
      valid <= '0;
      for (int k = 0; k < 4; k++) begin
        age[k] <= 2'(k);
      end
    end else if (update) begin
      valid <= valid | write;
      for (int k = 0; k < 4; k++) begin
        if (write[k]) begin
          age[k] <= 2'd0;
        end else if (!hit || age[k] < hit_age) begin
          age[k] <= age[k] + 1'b1;
        end
      end
    end
  end

  // Every age is held by exactly one entry
  for (genvar k = 1; k < 4; k++) begin : g_age_check
    for (genvar j = 0; j < k; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) age[k] != age[j]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic gated_clk;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [10:0] slot_q;
    logic [63:0] data_q;
    logic [7:0]  strb_q;
    logic        poison_q;

    always_ff @(posedge gated_clk) begin
      slot_q   <= slot;
      data_q   <= update_data;
      strb_q   <= update_strb;
      poison_q <= update_poison;
    end

    assign entry_slot[k]   = slot_q;
    assign entry_data[k]   = data_q;
    assign entry_strb[k]   = strb_q;
    assign entry_poison[k] = poison_q;
  end

endmodule
