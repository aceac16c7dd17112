// ----------------------------------------------------------------------
// rlb_lookup.sv   Lookup pipeline and youngest-byte merge
// ----------------------------------------------------------------------

module rlb_lookup (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Port
  input  logic          core_lkup_valid,
  input  logic [28:0]   core_lkup_addr,
  output logic          core_lkup_ready,
  output logic          core_lkup_rsp_valid,
  output logic [63:0]   core_lkup_rsp_data,
  output logic [7:0]    core_lkup_rsp_mask,
  output logic          core_lkup_rsp_err,
  input  logic          enable,

  // Index probe and compare
  output logic          probe,
  output logic [8:0]    probe_set,
  output logic [28:0]   search_addr,
  input  logic [127:0]  probe_words,
  output logic          block_next,

  // Log reads
  output logic [3:0]    claim,
  output logic [35:0]   claim_row,
  input  logic [411:0]  decoded,
  input  logic [3:0]    decoded_single,
  input  logic [3:0]    decoded_double,

  // Staging search result and interval order
  input  logic [63:0]   staging_data,
  input  logic [7:0]    staging_mask,
  input  logic          young_half,

  output logic          busy,
  output logic [1:0]    count_corrected,
  output logic [1:0]    count_uncorrectable,
  output logic [1:0]    count_index_error
);

  // ----------------------------------------------------------------------
  // Edge 0: request registered, probe sent
  // ----------------------------------------------------------------------

  logic        valid_in;
  logic [28:0] addr_in;
  logic        ready_before;
  logic [5:0]  stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in        <= 1'b0;
      core_lkup_ready <= 1'b0;
      ready_before    <= 1'b0;
    end else begin
      valid_in        <= core_lkup_valid;
      ready_before    <= core_lkup_ready;
      // Ready alternates, so at most one lookup is accepted in two cycles
      core_lkup_ready <= enable & ~core_lkup_ready;
    end
  end

  // Loaded on every ready cycle, since a lookup is accepted only then
  logic addr_in_clk;

  rlb_clock_gate u_addr_in_gate (
    .clk         (clk),
    .enable      (core_lkup_ready),
    .test_enable (scan_en),
    .gated_clk   (addr_in_clk)
  );

  always_ff @(posedge addr_in_clk) begin
    addr_in <= core_lkup_addr;
  end

  assign stage_valid[0] = valid_in & ready_before;
  assign probe          = stage_valid[0];
  assign search_addr    = addr_in;

  rlb_hash u_hash (
    .address (addr_in),
    .set     (probe_set)
  );

  // ----------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------

  logic [28:0] addr [1:5];
  logic        young [2:5];
  logic [1:0]  hit  [3:5];
  logic [1:0]  bank [3:5];
  logic [63:0] found_data [3:5];
  logic [7:0]  found_mask [3:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[5:1] <= '0;
    end else begin
      stage_valid[5:1] <= stage_valid[4:0];
    end
  end

  // Every reader of a stage register is qualified by the valid of the
  // stage, so each stage loads only behind the valid of the stage before.
  logic [5:1] stage_clk;

  for (genvar s = 1; s <= 5; s++) begin : g_stage
    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  for (genvar s = 1; s <= 5; s++) begin : g_addr
    logic [28:0] addr_q;

    always_ff @(posedge stage_clk[s]) begin
      if (s == 1) begin
        addr_q <= addr_in;
      end else begin
        addr_q <= addr[s-1];
      end
    end

    assign addr[s] = addr_q;
  end

  for (genvar s = 2; s <= 5; s++) begin : g_young
    logic young_q;

    always_ff @(posedge stage_clk[s]) begin
      if (s == 2) begin
        young_q <= young_half;
      end else begin
        young_q <= young[s-1];
      end
    end

    assign young[s] = young_q;
  end

  // Staging result held until the merge. Its data is read only under its
  // mask, so the data registers load only when the mask has a byte.
  for (genvar s = 3; s <= 5; s++) begin : g_found
    logic [63:0] data_q;
    logic [7:0]  mask_q;
    logic        data_load;
    logic        data_clk;

    assign data_load = stage_valid[s-1] & (s == 3 ? |staging_mask : |found_mask[s-1]);

    rlb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge stage_clk[s]) begin
      if (s == 3) begin
        mask_q <= staging_mask;
      end else begin
        mask_q <= found_mask[s-1];
      end
    end

    always_ff @(posedge data_clk) begin
      if (s == 3) begin
        data_q <= staging_data;
      end else begin
        data_q <= found_data[s-1];
      end
    end

    assign found_data[s] = data_q;
    assign found_mask[s] = mask_q;
  end

  assign block_next = stage_valid[1];

  // ----------------------------------------------------------------------
  // Edge 2: tag compare, log read requested in the same cycle
  // ----------------------------------------------------------------------

  logic [1:0]  half_hit;
  logic [10:0] half_slot [2];

  always_comb begin
    logic [31:0] word;
    for (int h = 0; h < 2; h++) begin
      half_hit[h]  = 1'b0;
      half_slot[h] = '0;
      for (int w = 3; w >= 0; w--) begin
        word = probe_words[32*w +: 32];
        if (word[31] && word[30:11] == addr[2][28:9] && word[10] == h[0]) begin
          half_hit[h]  = 1'b1;
          half_slot[h] = word[10:0];
        end
      end
      half_hit[h] = half_hit[h] & stage_valid[2];
    end
    for (int b = 0; b < 4; b++) begin
      claim[b]           = half_hit[b/2] && half_slot[b/2][9] == b[0];
      claim_row[9*b +: 9] = half_slot[b/2][8:0];
    end
  end

  for (genvar s = 3; s <= 5; s++) begin : g_slot
    logic [1:0] hit_q;
    logic [1:0] bank_q;

    always_ff @(posedge stage_clk[s]) begin
      if (s == 3) begin
        hit_q  <= half_hit;
        bank_q <= {half_slot[1][9], half_slot[0][9]};
      end else begin
        hit_q  <= hit[s-1];
        bank_q <= bank[s-1];
      end
    end

    assign hit[s]  = hit_q;
    assign bank[s] = bank_q;
  end

  // ----------------------------------------------------------------------
  // Edge 5: address check and youngest-byte merge
  // ----------------------------------------------------------------------

  logic [102:0] entry  [2];
  logic [1:0]   single;
  logic [1:0]   double;
  logic [1:0]   usable;
  logic [1:0]   broken;
  logic [1:0]   mismatch;
  logic [63:0]  merged_data;
  logic [7:0]   merged_mask;
  logic         young_h;
  logic         old_h;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry[h]    = decoded[103*(2*h + bank[5][h]) +: 103];
      single[h]   = decoded_single[2*h + bank[5][h]];
      double[h]   = decoded_double[2*h + bank[5][h]];
      broken[h]   = stage_valid[5] & hit[5][h] & double[h];
      mismatch[h] = stage_valid[5] & hit[5][h] & ~double[h] & (entry[h][92:64] != addr[5]);
      usable[h]   = stage_valid[5] & hit[5][h] & ~double[h] & ~mismatch[h];
    end
    young_h = young[5];
    old_h   = ~young[5];
    for (int i = 0; i < 8; i++) begin
      if (found_mask[5][i]) begin
        merged_data[8*i +: 8] = found_data[5][8*i +: 8];
      end else if (usable[young_h] && entry[young_h][93 + i]) begin
        merged_data[8*i +: 8] = entry[young_h][8*i +: 8];
      end else if (usable[old_h] && entry[old_h][93 + i]) begin
        merged_data[8*i +: 8] = entry[old_h][8*i +: 8];
      end else begin
        merged_data[8*i +: 8] = '0;
      end
    end
    merged_mask = found_mask[5]
                | ({8{usable[0]}} & entry[0][100:93])
                | ({8{usable[1]}} & entry[1][100:93]);
  end

  logic response_clk;

  rlb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_lkup_rsp_data <= merged_data;
    core_lkup_rsp_mask <= merged_mask;
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_lkup_rsp_err <= 1'b0;
    end else begin
      core_lkup_rsp_err <= |broken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_lkup_rsp_valid <= 1'b0;
    end else begin
      core_lkup_rsp_valid <= stage_valid[5];
    end
  end

  // Each half can count once per lookup
  assign count_corrected     = {1'b0, stage_valid[5] & hit[5][0] & single[0]} + {1'b0, stage_valid[5] & hit[5][1] & single[1]};
  assign count_uncorrectable = {1'b0, broken[0]} + {1'b0, broken[1]};
  assign count_index_error   = {1'b0, mismatch[0]} + {1'b0, mismatch[1]};

  assign busy = |stage_valid;

endmodule
