// ----------------------------------------------------------------------
// rlb_interval.sv   Intervals, comparison, rollback, flush and watchdog
// ----------------------------------------------------------------------

module rlb_interval (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Configuration and requests
  input  logic [15:0]   interval_length,
  input  logic [15:0]   watchdog_limit,
  input  logic          flush_request,
  input  logic          bist_request,

  // Placement and write-back
  input  logic          place,
  input  logic          place_new,
  input  logic          early_end,
  input  logic          write_done,
  input  logic          write_half,
  input  logic          fold_valid,
  input  logic          fold_half,
  input  logic [31:0]   lead_signature,
  input  logic          staging_empty,
  input  logic          staging_room,
  input  logic          lead_out_valid,
  input  logic          log_busy,
  input  logic          lookup_busy,

  // Checker port
  input  logic          core_chk_valid,
  input  logic          chk_out_valid,
  input  logic          chk_port_ready,
  input  logic [31:0]   chk_signature,
  output logic          chk_accept_enable,
  output logic          chk_fold,
  output logic          chk_restart,

  // Open interval
  output logic          open_valid,
  output logic          open_half,
  output logic [10:0]   alloc_count,
  output logic          first_store,
  output logic          young_half,
  output logic          store_enable,
  output logic          lead_accept_enable,
  output logic          lookup_enable,

  // Drain
  output logic          drain_start,
  output logic          drain_half,
  output logic [10:0]   drain_count,
  input  logic          drain_active,
  input  logic          drain_done,
  input  logic          drain_idle,

  // Index clear and sweep, test
  output logic          discard,
  output logic          sweep_start,
  output logic [1:0]    sweep_discard,
  input  logic          sweep_busy,
  output logic          clear_start,
  input  logic          clear_busy,
  output logic          flush_merge,
  output logic          bist_start,
  input  logic          bist_busy,

  // Status
  output logic          core_cut,
  output logic          core_commit,
  output logic          core_rollback,
  output logic          ready,
  output logic          flush_busy,
  output logic          flush_rolled_back,
  output logic          bist_active,
  output logic          bist_held,
  output logic          bist_report,
  output logic          count_rollback,
  output logic          count_early_end,
  output logic          count_timeout,
  output logic          count_commit
);

  // ----------------------------------------------------------------------
  // States
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    HALF_FREE    = 3'd0,
    HALF_OPEN    = 3'd1,
    HALF_CLOSED  = 3'd2,
    HALF_MATCHED = 3'd3,
    HALF_DRAIN   = 3'd4
  } half_state_t;

  typedef enum logic [2:0] {
    MODE_CLEAR    = 3'd0,
    MODE_NORMAL   = 3'd1,
    MODE_ROLLBACK = 3'd2,
    MODE_SWEEP    = 3'd3,
    MODE_BIST     = 3'd4
  } mode_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE    = 3'd0,
    FLUSH_SETTLE  = 3'd1,
    FLUSH_PLACE   = 3'd2,
    FLUSH_WAIT    = 3'd3,
    FLUSH_RELEASE = 3'd4
  } flush_t;

  half_state_t state [2];
  logic [15:0] count [2];
  logic [10:0] alloc [2];
  logic [3:0]  inflight [2];
  mode_t       mode;
  flush_t      flush_state;
  logic        flush_is_bist;
  logic [1:0]  settle;
  logic        next_half;
  logic        normal;
  logic [15:0] length;
  logic [15:0] taken_length;
  logic [15:0] held_length;
  logic        open_stored;

  assign normal = mode == MODE_NORMAL;

  // INTERVAL is followed until the open interval places its first store
  // and held from then on. open_stored is set by that placement and
  // cleared once the half is no longer open, so it equals a count other
  // than 0 while the half is open, and comes from a register to keep the
  // count decode off the length compare. The hold register needs no
  // reset, since it is read only after a placement has loaded it.
  assign taken_length = open_stored ? held_length : interval_length;
  assign length       = taken_length == 16'd0 ? 16'd1 : taken_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_stored <= 1'b0;
    end else begin
      open_stored <= place || (open_stored && open_valid);
    end
  end

  always_ff @(posedge clk) begin
    held_length <= taken_length;
  end

  assign open_valid  = state[open_half] == HALF_OPEN;
  assign alloc_count = alloc[open_half];
  assign first_store = count[open_half] == 16'd0;
  assign young_half  = open_half;

  // ----------------------------------------------------------------------
  // Interval ends
  // ----------------------------------------------------------------------

  logic last_store;
  logic end_by_count;
  logic end_early;
  logic end_flush;
  logic open_now;
  logic all_empty;

  assign last_store   = {1'b0, count[open_half]} + 17'd1 >= {1'b0, length};
  assign end_by_count = place & last_store;
  assign end_early    = early_end & ~place & count[open_half] != 16'd0;
  assign end_flush    = flush_state == FLUSH_PLACE && staging_empty && !lead_out_valid && !log_busy
                        && open_valid && count[open_half] != 16'd0 && !place;
  assign open_now     = normal && state[0] != HALF_OPEN && state[1] != HALF_OPEN
                        && state[next_half] == HALF_FREE;

  // Both halves empty, apart from an open interval without stores
  always_comb begin
    all_empty = staging_empty & ~lead_out_valid & ~log_busy & ~drain_active & drain_idle;
    for (int h = 0; h < 2; h++) begin
      all_empty = all_empty & (state[h] == HALF_FREE || (state[h] == HALF_OPEN && count[h] == 16'd0));
    end
  end

  // ----------------------------------------------------------------------
  // Checker progress and cut
  // ----------------------------------------------------------------------

  logic        chk_half;
  logic [15:0] chk_count;
  logic        compare_pending;
  logic        compare_half;
  logic        cut_snapshot;
  logic        chk_first;
  logic        hold_chk;
  logic        chk_live;
  logic        chk_ended;
  logic [15:0] chk_length;
  logic [16:0] count_plus_one;
  logic [16:0] count_plus_two;
  logic        at_end;
  logic        room;
  logic        last_ahead;
  logic        cut_ahead;
  logic        cut_accept;
  logic        chk_closed;
  logic [15:0] chk_total;
  logic        cut_now;
  logic [31:0] chk_saved;
  logic        rollback_now;

  // The checker's view of its interval is registered: it lags the lead by a
  // cycle, which only delays an acceptance or a cut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_live   <= 1'b0;
      chk_ended  <= 1'b0;
      chk_length <= '0;
    end else begin
      chk_live   <= (state[chk_half] == HALF_OPEN || state[chk_half] == HALF_CLOSED) && !cut_now && !rollback_now;
      chk_ended  <= state[chk_half] == HALF_CLOSED && !cut_now && !rollback_now;
      chk_length <= count[chk_half];
    end
  end

  assign chk_fold   = chk_out_valid;
  assign chk_restart = chk_first & chk_out_valid;

  // The store port's ready is registered, so the enable looks one store
  // ahead of every store that may still be accepted. The sums are formed
  // from the count alone and the port's valid and ready only select one.
  assign count_plus_one = {1'b0, chk_count} + 17'd1;
  assign count_plus_two = {1'b0, chk_count} + 17'd2;

  always_comb begin
    case ({chk_out_valid, chk_port_ready})
      2'b00:   room = {1'b0, chk_count} < {1'b0, chk_length};
      2'b11:   room = count_plus_two < {1'b0, chk_length};
      default: room = count_plus_one < {1'b0, chk_length};
    endcase
    if (chk_out_valid) begin
      last_ahead = count_plus_two == {1'b0, chk_length};
      at_end     = count_plus_one == {1'b0, chk_total};
    end else begin
      last_ahead = count_plus_one == {1'b0, chk_length};
      at_end     = chk_count == chk_total;
    end
  end

  assign chk_accept_enable = normal && !rollback_now && !hold_chk && chk_live && !compare_pending && !cut_snapshot
                             && room;

  // The cut is known a store ahead, so core_cut is registered on the edge
  // that accepts the checker's last store. Only the port's valid and ready
  // come in late, through one gate.
  assign cut_ahead  = normal && !rollback_now && chk_live && chk_ended && !compare_pending
                      && chk_length != 16'd0 && last_ahead;
  assign cut_accept = cut_ahead & core_chk_valid & chk_port_ready;

  // The checker's own bookkeeping moves on a cycle later, when the last
  // store is folded. An end decided after the checker caught up is taken
  // from the half's state at once.
  assign chk_closed = state[chk_half] == HALF_CLOSED;
  assign chk_total  = count[chk_half];
  assign cut_now    = normal && !rollback_now && !compare_pending && chk_closed
                      && chk_total != 16'd0 && at_end;

  // ----------------------------------------------------------------------
  // Lead signature of each half
  // ----------------------------------------------------------------------

  logic [31:0] lead_saved [2];
  logic        copy_valid;
  logic        copy_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_half  <= 1'b0;
    end else begin
      copy_valid <= fold_valid;
      copy_half  <= fold_half;
    end
  end

  logic copy_clk;
  logic cut_clk;

  rlb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    lead_saved[copy_half] <= lead_signature;
  end

  rlb_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_snapshot),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    chk_saved <= chk_signature;
  end

  // ----------------------------------------------------------------------
  // Comparison and watchdog
  // ----------------------------------------------------------------------

  logic        compare_go;
  logic        compare_equal;
  logic        mismatch;
  logic [15:0] watch_count;
  logic        watch_owed_q;
  logic        watch_refused_q;
  logic        watch_run;
  logic        watch_restart;
  logic        watch_due;
  logic        watch_expiry;
  logic        watch_waiting;
  logic        watch_fire;
  logic        watch_on;
  logic        watch_due_on;
  logic        watch_short;
  logic [15:0] watch_threshold;
  logic        chk_valid_seen;
  logic        owed;
  logic        lead_idle;
  logic        lead_open;

  assign compare_go    = normal && compare_pending && !cut_snapshot && !copy_valid
                         && state[compare_half] == HALF_CLOSED && inflight[compare_half] == 4'd0;
  assign compare_equal = lead_saved[compare_half] == chk_saved;
  assign mismatch      = compare_go & ~compare_equal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid_seen <= 1'b0;
    end else begin
      chk_valid_seen <= core_chk_valid;
    end
  end

  // The checker is owed a store, or offers one that the lead has not made
  assign owed      = chk_live && chk_count < chk_length;
  assign lead_idle = staging_empty & ~lead_out_valid;
  assign lead_open = flush_state == FLUSH_IDLE && !bist_active;

  // The causes are registered, so the count runs a cycle behind them, while
  // the flags that stop it act at once. A refused store counts only while
  // the lead port is open, but an owed store counts through a flush. The
  // limit check is made a cycle ahead against the limit less two, and the
  // enable that qualifies it is delayed with it, so that a new WATCHDOG
  // value never meets a due flag formed from the old one.
  assign watch_run     = (watch_owed_q || (watch_refused_q && lead_open)) && normal && !hold_chk && !chk_out_valid;
  assign watch_expiry  = watch_run && watch_due && watch_due_on;
  assign watch_restart = !watch_run || watch_fire;

  // An expiry waits while an older interval is still to be compared, so the
  // cores never restart inside an interval that then commits. The checker
  // port is closed and the halves are not empty while a comparison is
  // pending, so the waiting expiry also holds off the checker and a flush.
  assign watch_fire = (watch_expiry || watch_waiting) && !compare_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_owed_q    <= 1'b0;
      watch_refused_q <= 1'b0;
      watch_waiting   <= 1'b0;
      watch_count     <= '0;
      watch_due       <= 1'b0;
      watch_on        <= 1'b0;
      watch_due_on    <= 1'b0;
      watch_short     <= 1'b0;
      watch_threshold <= '0;
    end else begin
      watch_owed_q    <= owed;
      watch_refused_q <= chk_valid_seen && lead_idle;
      if (rollback_now) begin
        watch_waiting <= 1'b0;
      end else if (watch_expiry) begin
        watch_waiting <= 1'b1;
      end
      watch_on        <= watchdog_limit != 16'd0;
      watch_due_on    <= watch_on;
      watch_short     <= watchdog_limit <= 16'd1;
      watch_threshold <= watchdog_limit <= 16'd1 ? 16'd0 : watchdog_limit - 16'd2;
      if (watch_restart) begin
        watch_count <= '0;
        watch_due   <= watch_short;
      end else begin
        watch_count <= watch_count + 1'b1;
        watch_due   <= watch_short || watch_count >= watch_threshold;
      end
    end
  end

  assign rollback_now = mismatch | watch_fire;

  // ----------------------------------------------------------------------
  // Drain start
  // ----------------------------------------------------------------------

  assign drain_half  = state[1] == HALF_MATCHED;
  assign drain_start = !drain_active && (state[0] == HALF_MATCHED || state[1] == HALF_MATCHED);
  assign drain_count = alloc[drain_half];

  // ----------------------------------------------------------------------
  // Interval state
  // ----------------------------------------------------------------------

  logic [1:0] discarded;
  logic       drain_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        state[h]    <= HALF_FREE;
        count[h]    <= '0;
        alloc[h]    <= '0;
        inflight[h] <= '0;
      end
      open_half       <= 1'b0;
      next_half       <= 1'b0;
      chk_half        <= 1'b0;
      chk_count       <= '0;
      compare_pending <= 1'b0;
      compare_half    <= 1'b0;
      cut_snapshot    <= 1'b0;
      chk_first       <= 1'b1;
      drain_owner     <= 1'b0;
      discarded       <= '0;
    end else begin
      cut_snapshot <= cut_now;

      // Placement
      if (place) begin
        count[open_half] <= count[open_half] + 1'b1;
        if (place_new) begin
          alloc[open_half] <= alloc[open_half] + 1'b1;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (normal) begin
          inflight[h] <= inflight[h] + 4'(place && open_half == h[0]) - 4'(write_done && write_half == h[0]);
        end
      end
      if (end_by_count || end_early || end_flush) begin
        state[open_half] <= HALF_CLOSED;
      end

      // Eager opening of the next half. A rollback in the same cycle picks
      // the half that reopens after the sweep, so a half just freed by the
      // drain must not open here.
      if (open_now && !rollback_now) begin
        state[next_half] <= HALF_OPEN;
        count[next_half] <= '0;
        alloc[next_half] <= '0;
        open_half        <= next_half;
        next_half        <= ~next_half;
      end

      // Checker
      if (cut_now) begin
        chk_half        <= ~chk_half;
        chk_count       <= '0;
        compare_pending <= 1'b1;
        compare_half    <= chk_half;
        chk_first       <= 1'b1;
      end else if (chk_out_valid && normal) begin
        chk_count <= chk_count + 1'b1;
        chk_first <= 1'b0;
      end

      // Comparison
      if (compare_go && compare_equal) begin
        state[compare_half] <= HALF_MATCHED;
        compare_pending     <= 1'b0;
      end

      // Drain
      if (drain_start) begin
        state[drain_half] <= HALF_DRAIN;
        drain_owner       <= drain_half;
      end
      if (drain_done) begin
        state[drain_owner] <= HALF_FREE;
      end

      // Rollback discards every interval that is not committed
      if (rollback_now) begin
        for (int h = 0; h < 2; h++) begin
          if (state[h] == HALF_OPEN || state[h] == HALF_CLOSED) begin
            state[h]     <= HALF_FREE;
            discarded[h] <= 1'b1;
          end
          if (state[h] != HALF_MATCHED && state[h] != HALF_DRAIN) begin
            count[h]    <= '0;
            alloc[h]    <= '0;
            inflight[h] <= '0;
          end
        end
        chk_half        <= compare_pending ? compare_half : chk_half;
        next_half       <= compare_pending ? compare_half : chk_half;
        chk_count       <= '0;
        compare_pending <= 1'b0;
        chk_first       <= 1'b1;
      end
      if (mode == MODE_SWEEP && !sweep_busy && !sweep_start) begin
        discarded <= '0;
      end
      // Both sides restart from half 0 as after reset. The eager opening
      // may have left the lead's next half one ahead of the checker's.
      if (mode == MODE_BIST) begin
        for (int h = 0; h < 2; h++) begin
          state[h] <= HALF_FREE;
          count[h] <= '0;
          alloc[h] <= '0;
        end
        open_half       <= 1'b0;
        next_half       <= 1'b0;
        chk_half        <= 1'b0;
        chk_count       <= '0;
        compare_pending <= 1'b0;
        chk_first       <= 1'b1;
      end
    end
  end

  assign sweep_discard = discarded;

  // ----------------------------------------------------------------------
  // Modes: clear, rollback and sweep, test
  // ----------------------------------------------------------------------

  logic       clear_seen;
  logic       bist_seen;
  logic [3:0] rollback_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_CLEAR;
      clear_seen    <= 1'b1;
      bist_seen     <= 1'b0;
      ready         <= 1'b0;
      rollback_wait <= '0;
      discard       <= 1'b0;
      sweep_start   <= 1'b0;
      clear_start   <= 1'b0;
      flush_merge   <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      discard     <= rollback_now;
      sweep_start <= 1'b0;
      clear_start <= 1'b0;
      flush_merge <= 1'b0;
      bist_start  <= 1'b0;
      case (mode)
        MODE_CLEAR: begin
          if (clear_busy) begin
            clear_seen <= 1'b1;
          end else if (clear_seen && !clear_start) begin
            mode  <= MODE_NORMAL;
            ready <= 1'b1;
          end
        end
        MODE_NORMAL: begin
          if (rollback_now) begin
            mode          <= MODE_ROLLBACK;
            rollback_wait <= '0;
          end else if (flush_state == FLUSH_WAIT && flush_is_bist && all_empty) begin
            mode       <= MODE_BIST;
            bist_start <= 1'b1;
            bist_seen  <= 1'b0;
          end
        end
        // Lookups already accepted finish before the sweep reads the index
        MODE_ROLLBACK: begin
          rollback_wait <= rollback_wait + 1'b1;
          if (rollback_wait[3] && !lookup_busy && !log_busy) begin
            mode        <= MODE_SWEEP;
            sweep_start <= 1'b1;
          end
        end
        MODE_SWEEP: begin
          if (!sweep_busy && !sweep_start) begin
            mode        <= MODE_NORMAL;
            flush_merge <= 1'b1;
          end
        end
        default: begin
          if (bist_busy) begin
            bist_seen <= 1'b1;
          end else if (bist_seen) begin
            mode        <= MODE_CLEAR;
            clear_start <= 1'b1;
            clear_seen  <= 1'b0;
            flush_merge <= 1'b1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Flush and test requests
  // ----------------------------------------------------------------------

  logic request_take;
  logic request_wait;
  logic request_start;
  logic request_start_is_bist;
  logic request_held;
  logic request_held_is_bist;

  // A request that meets a rollback or its sweep is taken at once and held
  // until the ports are released, so the rollback is ordered ahead of it.
  // A further rollback acted on in the cycle of release holds it again.
  assign request_take          = (flush_request || bist_request) && flush_state == FLUSH_IDLE && !bist_active
                                 && (normal || mode == MODE_ROLLBACK || mode == MODE_SWEEP);
  assign request_wait          = request_take && (rollback_now || !normal);
  assign request_start         = (request_take || request_held) && normal && !rollback_now;
  assign request_start_is_bist = request_held ? request_held_is_bist : bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held         <= 1'b0;
      request_held_is_bist <= 1'b0;
    end else begin
      if (request_wait) begin
        request_held         <= 1'b1;
        request_held_is_bist <= bist_request;
      end else if (request_start) begin
        request_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state       <= FLUSH_IDLE;
      flush_is_bist     <= 1'b0;
      flush_rolled_back <= 1'b0;
      settle            <= '0;
      bist_active       <= 1'b0;
      bist_report       <= 1'b0;
    end else begin
      // The BIST result is shown from the march of the request last taken
      // on, so a request that rolls back leaves it cleared.
      if (bist_start) begin
        bist_report <= 1'b1;
      end
      case (flush_state)
        FLUSH_IDLE: begin
          if (request_start) begin
            flush_state       <= FLUSH_SETTLE;
            flush_is_bist     <= request_start_is_bist;
            bist_active       <= request_start_is_bist;
            flush_rolled_back <= 1'b0;
            settle            <= '0;
          end
          if (request_wait) begin
            flush_rolled_back <= 1'b0;
          end
          if (request_take && bist_request) begin
            bist_report <= 1'b0;
          end
          if (bist_active && mode == MODE_NORMAL && !flush_is_bist) begin
            bist_active <= 1'b0;
          end
        end
        // Stores accepted before the port closed reach the staging buffer
        FLUSH_SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 2'd3) begin
            flush_state <= FLUSH_PLACE;
          end
        end
        FLUSH_PLACE: begin
          if (staging_empty && !lead_out_valid && !log_busy) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (all_empty) begin
            flush_state   <= FLUSH_IDLE;
            flush_is_bist <= 1'b0;
          end
        end
        default: begin
          if (normal && !drain_active) begin
            flush_state   <= FLUSH_IDLE;
            flush_is_bist <= 1'b0;
            bist_active   <= 1'b0;
          end
        end
      endcase
      if (rollback_now && flush_state != FLUSH_IDLE) begin
        flush_state       <= FLUSH_RELEASE;
        flush_rolled_back <= 1'b1;
      end
    end
  end

  // The checker keeps going in a test request until the last interval has
  // been compared, then both ports wait for the test and the clear.
  assign hold_chk = flush_is_bist && flush_state == FLUSH_WAIT && !chk_live && !compare_pending;

  assign flush_busy         = flush_state != FLUSH_IDLE || request_held;
  assign bist_held          = request_held && request_held_is_bist;
  assign store_enable       = normal & open_valid;
  assign lead_accept_enable = normal && !rollback_now && flush_state == FLUSH_IDLE && !bist_active && staging_room;

  // A BIST request holds lookups from its start, so that none is in flight
  // when the march takes the macros' BIST ports six or more cycles later.
  assign lookup_enable      = normal && !rollback_now && !flush_is_bist;

  // ----------------------------------------------------------------------
  // Status pulses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cut      <= 1'b0;
      core_commit   <= 1'b0;
      core_rollback <= 1'b0;
    end else begin
      core_cut      <= cut_accept | (cut_now & ~core_cut);
      core_commit   <= compare_go & compare_equal;
      core_rollback <= rollback_now;
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // A cut pulse keeps the checker's next store out, and a cut taken at the
  // accepting edge is followed by the checker's own end of interval.
  assert property (@(posedge clk) disable iff (!rst_n) !core_cut || !chk_port_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !$past(cut_accept) || cut_now);

  // The checker waits on the half that the lead opens next
  assert property (@(posedge clk) disable iff (!rst_n)
                   !normal || state[chk_half] != HALF_FREE || next_half == chk_half);

  // A held request is busy and waits in idle until the ports are released
  assert property (@(posedge clk) disable iff (!rst_n)
                   !request_held || (flush_busy && flush_state == FLUSH_IDLE && !bist_active));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(request_held && !normal) || request_held);

  // It starts in the first normal cycle, unless a new rollback is acted on then
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(request_held && normal && !rollback_now)
                   || (!request_held && flush_state == FLUSH_SETTLE && flush_is_bist == $past(request_held_is_bist)));

  assign count_rollback  = rollback_now;
  assign count_timeout   = watch_fire;
  assign count_early_end = end_early;
  assign count_commit    = compare_go & compare_equal;

endmodule
