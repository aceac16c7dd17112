// ----------------------------------------------------------------------
// rlb_lost_cycles.sv   Lost lead store cycles of the workload by cause
// ----------------------------------------------------------------------

module rlb_lost_cycles (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      measuring,
  input  var string window_name,
  input  logic      lead_valid,
  input  logic      lead_ready,
  input  logic      clearing,
  input  logic      staging_room,
  input  logic      open_valid,
  input  logic      replay,
  input  logic      early_end,
  input  logic      log_room,
  input  logic      set_pending,
  input  logic      drain_busy
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    INTERVAL_END,
    HALF_SWITCH,
    BANK_CONFLICT,
    SET_CONFLICT,
    INDEX_WRITE,
    STAGING_FULL,
    INDEX_CLEAR,
    OTHER,
    CAUSES
  } cause_t;

  string cause_names[CAUSES] = '{"interval end", "half switch", "bank conflict", "set conflict",
                                 "index write", "staging full", "index clear", "other"};

  // A stall of the store path reaches the lead port through the staging
  // buffer and the registered ready about ten cycles later, so a lost
  // cycle takes the cause of the last stall seen within this many cycles.
  localparam int HORIZON = 24;

  // ----------------------------------------------------------------------
  // Store path stalls
  // ----------------------------------------------------------------------

  cause_t path_cause;
  bit     path_stalled;
  cause_t last_cause;
  longint last_stall;
  longint now;

  // A half still waiting for its comparison counts as an interval end. A
  // replay with the half open, the log ready and no older new entry on
  // the set was caused by another index write to the set, such as an
  // invalidation, between the probe's read and its compare.
  always_comb begin
    path_stalled = 1'b1;
    path_cause   = OTHER;
    if (clearing)
      path_cause = INDEX_CLEAR;
    else if (!open_valid)
      path_cause = drain_busy ? HALF_SWITCH : INTERVAL_END;
    else if (replay && early_end)
      path_cause = INTERVAL_END;
    else if (replay && !log_room)
      path_cause = BANK_CONFLICT;
    else if (replay && set_pending)
      path_cause = SET_CONFLICT;
    else if (replay)
      path_cause = INDEX_WRITE;
    else
      path_stalled = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Lag of the store stream behind one store every two cycles
  // ----------------------------------------------------------------------

  // The lag rises by one in a cycle without an accepted store and falls
  // by one in a cycle with one, and is zero at each store of a stream at
  // exactly the sustained rate. Every rise from zero or more is a lost
  // cycle and every fall from one or more wins the latest one back, so
  // the cycles left equal the window's excess over 2 x (stores - 1).
  bit     started;
  longint lag;
  longint stores;
  longint first_store;
  longint last_store;
  cause_t lost[$];
  int     lost_at_store;
  int     counts[CAUSES];
  int     total;
  bit     accept;
  cause_t cause;

  initial begin
    now        = 0;
    started    = 0;
    last_stall = -HORIZON - 1;
    last_cause = OTHER;
  end

  always @(posedge clk) begin
    now++;
    if (path_stalled) begin
      last_cause = path_cause;
      last_stall = now;
    end

    accept = lead_valid && lead_ready && rst_n;
    if (measuring && rst_n) begin
      if (!started) begin
        if (accept) begin
          started     = 1;
          lag         = 0;
          stores      = 1;
          first_store = now;
          last_store  = now;
          lost.delete();
          lost_at_store = 0;
        end
      end else if (accept) begin
        if (lag >= 1)
          void'(lost.pop_back());
        lag--;
        stores++;
        last_store    = now;
        lost_at_store = lost.size();
      end else begin
        if (lag >= 0) begin
          if (!lead_valid)
            cause = OTHER;
          else if (now - last_stall <= HORIZON)
            cause = last_cause;
          else if (clearing)
            cause = INDEX_CLEAR;
          else if (!staging_room)
            cause = STAGING_FULL;
          else
            cause = OTHER;
          lost.push_back(cause);
        end
        lag++;
      end
    end else if (started) begin
      report();
      started = 0;
    end
  end

  // ----------------------------------------------------------------------
  // Report at the end of each window
  // ----------------------------------------------------------------------

  // Cycles after the last store are not in the window, so the lost
  // cycles are taken back to that store before they are counted.
  function automatic void report();
    string  text;
    longint excess;

    while (lost.size() > lost_at_store)
      void'(lost.pop_back());
    foreach (counts[i])
      counts[i] = 0;
    foreach (lost[i])
      counts[lost[i]]++;
    total  = lost.size();
    excess = last_store - first_store - 2 * (stores - 1);
    text   = $sformatf("%s %0d", cause_names[0], counts[0]);
    for (int i = 1; i < CAUSES; i++)
      text = {text, $sformatf(", %s %0d", cause_names[i], counts[i])};
    $display("INFO  lost cycles %s: %s, total %0d, excess over 2 x (%0d - 1) %0d", window_name, text, total,
             stores, excess);
    if (total != (excess > 0 ? excess : 0))
      $error("lost cycles of window %s add up to %0d, the window's excess is %0d", window_name, total, excess);
  endfunction

endmodule

// ----------------------------------------------------------------------
// Block internals read by the testbench
// ----------------------------------------------------------------------
// Bound in the bench runs on the RTL only. Sign-off's bench must not reach
// inside the block, and its mutant and gate-level runs take the block as a
// flat netlist that holds none of these names.
bind rlb_tb rlb_lost_cycles u_lost_cycles (
  .clk          (clk),
  .rst_n        (rst_n),
  .measuring    (measuring),
  .window_name  (window_name),
  .lead_valid   (core_lead_valid),
  .lead_ready   (core_lead_ready),
  .clearing     (dut.clear_busy | dut.sweep_busy),
  .staging_room (dut.staging_room),
  .open_valid   (dut.open_valid),
  .replay       (dut.replay),
  .early_end    (dut.early_end),
  .log_room     (dut.place_room),
  .set_pending  (dut.pending_new),
  .drain_busy   (dut.drain_active | dut.drain_start)
);
