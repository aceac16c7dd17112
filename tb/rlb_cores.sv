// ----------------------------------------------------------------------
// rlb_cores.sv   Lead and checker core store and load models
// ----------------------------------------------------------------------

module rlb_cores (
  input  logic        clk,
  input  logic        rst_n,

  output logic        core_lead_valid,
  input  logic        core_lead_ready,
  output logic [31:0] core_lead_addr,
  output logic [63:0] core_lead_data,
  output logic [7:0]  core_lead_strb,

  output logic        core_chk_valid,
  input  logic        core_chk_ready,
  output logic [31:0] core_chk_addr,
  output logic [63:0] core_chk_data,
  output logic [7:0]  core_chk_strb,

  output logic        core_lkup_valid,
  input  logic        core_lkup_ready,
  output logic [28:0] core_lkup_addr,

  input  logic        core_cut,
  input  logic        core_commit,
  input  logic        core_rollback
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Program shared by both cores
  // ----------------------------------------------------------------------

  logic [31:0] prog_addr[$];
  logic [63:0] prog_data[$];
  logic [7:0]  prog_strb[$];

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int          slip;
  int          lead_gap_pct;
  int          chk_gap_pct;
  longint      chk_halt;
  longint      lead_halt;
  bit          chk_run_ahead;
  longint      corrupt_index;
  int          lookup_mode;
  int          lookup_pct;
  logic [28:0] lookup_region;
  int          lookup_span;
  int          lookup_back;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  longint      base;
  int          lead_pos;
  int          chk_pos;
  longint      lead_time[$];
  int          cut_points[$];
  int          committed;
  longint      now;
  logic [28:0] lookup_q[$];
  longint      lead_accepts;
  longint      chk_accepts;
  longint      lookup_accepts;
  longint      rollbacks_seen;
  longint      cuts_seen;
  longint      commits_seen;
  longint      last_rollback;
  int          restart_point;

  initial begin
    slip          = 4;
    lead_gap_pct  = 0;
    chk_gap_pct   = 0;
    chk_halt      = -1;
    lead_halt     = -1;
    chk_run_ahead = 0;
    corrupt_index = -1;
    lookup_mode   = 0;
    lookup_pct    = 0;
    lookup_region = '0;
    lookup_span   = 64;
    lookup_back   = 32;
    base          = 0;
    lead_pos      = 0;
    chk_pos       = 0;
    committed     = 0;
    now           = 0;
    lead_accepts  = 0;
    chk_accepts   = 0;
    lookup_accepts = 0;
    rollbacks_seen = 0;
    cuts_seen     = 0;
    commits_seen  = 0;
    last_rollback = -1;
    restart_point = 0;
    core_lead_valid = 1'b0;
    core_lead_addr  = '0;
    core_lead_data  = '0;
    core_lead_strb  = '0;
    core_chk_valid  = 1'b0;
    core_chk_addr   = '0;
    core_chk_data   = '0;
    core_chk_strb   = '0;
    core_lkup_valid = 1'b0;
    core_lkup_addr  = '0;
  end

  // ----------------------------------------------------------------------
  // Queries and program building
  // ----------------------------------------------------------------------

  function automatic void push(logic [31:0] addr, logic [63:0] data, logic [7:0] strb);
    prog_addr.push_back(addr);
    prog_data.push_back(data);
    prog_strb.push_back(strb);
  endfunction

  function automatic longint program_size();
    return prog_addr.size();
  endfunction

  function automatic longint lead_index();
    return base + lead_pos;
  endfunction

  function automatic longint chk_index();
    return base + chk_pos;
  endfunction

  function automatic bit lead_done();
    return base + lead_pos >= prog_addr.size();
  endfunction

  function automatic bit all_sent();
    return base + lead_pos >= prog_addr.size() && chk_pos == lead_pos;
  endfunction

  function automatic void lookup(logic [28:0] dword);
    lookup_q.push_back(dword);
  endfunction

  function automatic int lookups_waiting();
    return lookup_q.size() + (core_lkup_valid ? 1 : 0);
  endfunction

  function automatic logic [28:0] lookup_pick();
    int choice;
    longint index;
    if (lookup_mode == 2)
      return lookup_region;

    // A repeating program holds this doubleword in both halves, so the
    // lookup reads a bank of each. At the rated rates consecutive lookups
    // alternate banks.
    if (lookup_mode == 3) begin
      index = base + lead_pos - lookup_back;
      return prog_addr[index < 0 ? 0 : index][31:3];
    end

    choice = $urandom_range(99, 0);
    if (choice < 30 && core_lead_valid)
      return core_lead_addr[31:3];
    if (choice < 60 && lead_pos > 0)
      return prog_addr[base + lead_pos - 1][31:3];
    if (choice < 90 && base + lead_pos > 0) begin
      index = base + lead_pos - 1 - $urandom_range(lookup_span - 1, 0);
      if (index < 0)
        index = 0;
      return prog_addr[index][31:3];
    end
    return lookup_region + 29'($urandom_range(lookup_span - 1, 0));
  endfunction

  // ----------------------------------------------------------------------
  // Both cores
  // ----------------------------------------------------------------------

  always @(posedge clk) begin : cores
    bit lead_fire;
    bit chk_fire;
    bit lookup_fire;
    longint index;

    now++;
    lead_fire   = core_lead_valid && core_lead_ready && rst_n;
    chk_fire    = core_chk_valid && core_chk_ready && rst_n;
    lookup_fire = core_lkup_valid && core_lkup_ready && rst_n;

    if (!rst_n) begin
      // both cores restart after the block's reset from the lead's next store
      if (lead_pos != 0 || chk_pos != 0) begin
        base      = base + lead_pos;
        lead_pos  = 0;
        chk_pos   = 0;
        committed = 0;
        lead_time.delete();
        cut_points.delete();
      end
    end else begin
      // restart points
      if (core_cut) begin
        cut_points.push_back(chk_pos);
        cuts_seen++;
      end
      if (core_commit) begin
        committed++;
        commits_seen++;
      end

      if (lead_fire) begin
        lead_time.push_back(now);
        lead_pos++;
        lead_accepts++;
      end
      if (chk_fire) begin
        if (base + chk_pos == corrupt_index)
          corrupt_index = -1;
        chk_pos++;
        chk_accepts++;
      end

      if (core_rollback) begin
        restart_point = committed == 0 ? 0 : cut_points[committed - 1];
        while (cut_points.size() > committed)
          void'(cut_points.pop_back());
        lead_pos = restart_point;
        chk_pos  = restart_point;
        while (lead_time.size() > restart_point)
          void'(lead_time.pop_back());
        chk_halt      = -1;
        lead_halt     = -1;
        chk_run_ahead = 0;
        rollbacks_seen++;
        last_rollback = now;
      end
    end

    if (lookup_fire)
      lookup_accepts++;

    // lead offer, held until accepted
    index = base + lead_pos;
    if (core_lead_valid && !lead_fire && !core_rollback && rst_n) begin
      core_lead_valid <= 1'b1;
    end else if (index < prog_addr.size() && index != lead_halt
                 && $urandom_range(99, 0) >= lead_gap_pct) begin
      core_lead_valid <= 1'b1;
      core_lead_addr  <= prog_addr[index];
      core_lead_data  <= prog_data[index];
      core_lead_strb  <= prog_strb[index];
    end else begin
      core_lead_valid <= 1'b0;
    end
    if (lead_halt >= 0 && index >= lead_halt && !(core_lead_valid && !lead_fire))
      core_lead_valid <= 1'b0;

    // checker offer, a fixed slip behind the lead's acceptance
    index = base + chk_pos;
    if (index < prog_addr.size() && index != chk_halt
        && (chk_run_ahead || chk_pos < lead_pos && now >= lead_time[chk_pos] + slip)
        && (core_chk_valid && !chk_fire || $urandom_range(99, 0) >= chk_gap_pct)) begin
      core_chk_valid <= 1'b1;
      core_chk_addr  <= prog_addr[index];
      core_chk_data  <= prog_data[index];
      core_chk_strb  <= prog_strb[index];
      if (index == corrupt_index) begin
        if (prog_strb[index] == 8'h00)
          core_chk_addr <= prog_addr[index] ^ 32'h0000_0008;
        else
          for (int b = 0; b < 8; b++)
            if (prog_strb[index][b]) begin
              core_chk_data <= prog_data[index] ^ (64'h1 << (8 * b + 3));
              break;
            end
      end
    end else begin
      core_chk_valid <= 1'b0;
    end

    // lookups
    if (core_lkup_valid && !lookup_fire) begin
      core_lkup_valid <= 1'b1;
    end else if (lookup_q.size() != 0) begin
      core_lkup_valid <= 1'b1;
      core_lkup_addr  <= lookup_q.pop_front();
    end else if (lookup_mode >= 2 || lookup_mode == 1 && $urandom_range(99, 0) < lookup_pct) begin
      core_lkup_valid <= 1'b1;
      core_lkup_addr  <= lookup_pick();
    end else begin
      core_lkup_valid <= 1'b0;
    end
  end

endmodule
