// ----------------------------------------------------------------------
// rlb_regs.sv   Configuration, status and counts on clk
// ----------------------------------------------------------------------

module rlb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic        ready_for_apb,

  output logic [15:0] interval_length,
  output logic [15:0] watchdog_limit,
  output logic [6:0]  inject_bit_a,
  output logic        inject_enable_a,
  output logic [6:0]  inject_bit_b,
  output logic        inject_enable_b,
  output logic        inject_armed,
  input  logic        inject_consumed,

  output logic        flush_request,
  output logic        bist_request,

  input  logic        status_ready,
  input  logic        flush_busy,
  input  logic        flush_rolled_back,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [1:0]  fatal,
  input  logic [11:0] bist_fail,

  input  logic        count_corrected,
  input  logic        count_uncorrectable,
  input  logic        count_index_error,
  input  logic        count_rollback,
  input  logic        count_early_end,
  input  logic        count_axi_error,
  input  logic        count_timeout,
  input  logic        count_commit
);

  // Register words
  localparam logic [3:0] WORD_CTRL     = 4'd1;
  localparam logic [3:0] WORD_STATUS   = 4'd2;
  localparam logic [3:0] WORD_INTERVAL = 4'd3;
  localparam logic [3:0] WORD_WATCHDOG = 4'd4;
  localparam logic [3:0] WORD_INJECT   = 4'd5;

  logic        req_sync;
  logic        capture;
  logic        access;
  logic        access_write;
  logic [3:0]  access_index;
  logic [16:0] access_wdata;
  logic        write_access;
  logic [7:0]  count_increment;
  logic [15:0] counts [8];
  logic [27:0] read_data;
  logic [27:0] read_held;

  // ----------------------------------------------------------------------
  // Request synchronizer and capture
  // ----------------------------------------------------------------------

  rlb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The held request fields cross only through this enable
  assign capture = req_sync & ~ack & ~access & ready_for_apb;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= req_write;
      access_index <= req_index;
      access_wdata <= req_wdata[16:0];
    end
  end

  assign write_access = access & access_write;

  // ----------------------------------------------------------------------
  // Access and acknowledge
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // No reset, so that the value stays put while pclk may still sample it.
  // Bits 31:28 are zero in every register.
  logic read_clk;

  rlb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_held <= read_data;
  end

  assign ack_rdata = {4'd0, read_held};

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  // The gates of registers with reset values stay open in reset, because
  // a simulator that applies the reset only at a clock edge would otherwise
  // keep 0 in them. A register of its own holds them open, since a gate
  // enable that reads rst_n would give the reset net a second data reader.
  logic reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // One gate for the words that change on a register write only.
  // inject_armed is also cleared by the log, so it stays on clk.
  logic config_clk;

  rlb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_access | ~reset_done),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_length <= 16'd256;
      watchdog_limit  <= 16'd4096;
      inject_bit_a    <= 7'd0;
      inject_enable_a <= 1'b0;
      inject_bit_b    <= 7'd0;
      inject_enable_b <= 1'b0;
    end else begin
      if (write_access && access_index == WORD_INTERVAL) begin
        interval_length <= access_wdata[15:0];
      end
      if (write_access && access_index == WORD_WATCHDOG) begin
        watchdog_limit <= access_wdata[15:0];
      end
      if (write_access && access_index == WORD_INJECT) begin
        inject_bit_a    <= access_wdata[6:0];
        inject_enable_a <= access_wdata[7];
        inject_bit_b    <= access_wdata[14:8];
        inject_enable_b <= access_wdata[15];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (write_access && access_index == WORD_INJECT) begin
      inject_armed <= access_wdata[16];
    end else if (inject_consumed) begin
      inject_armed <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------
  // A request is refused while FATAL is set, since a stopped drain never
  // empties and the request would stay busy until rst_n

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      bist_request  <= 1'b0;
    end else begin
      flush_request <= write_access & (access_index == WORD_CTRL) & access_wdata[0] & ~flush_busy & ~bist_busy
                       & (fatal == 2'd0);
      bist_request  <= write_access & (access_index == WORD_CTRL) & access_wdata[1] & ~flush_busy & ~bist_busy
                       & (fatal == 2'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------

  assign count_increment = {count_commit, count_timeout, count_axi_error, count_early_end,
                            count_rollback, count_index_error, count_uncorrectable, count_corrected};

  // A clear and an increment in the same cycle leave zero
  logic count_clk;

  rlb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write_access | (|count_increment) | ~reset_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        counts[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write_access && access_index == 4'(8 + index)) begin
          counts[index] <= 16'd0;
        end else if (count_increment[index] && counts[index] != 16'hFFFF) begin
          counts[index] <= counts[index] + 16'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    case (access_index)
      WORD_STATUS: begin
        read_data[0]     = status_ready;
        read_data[1]     = flush_busy;
        read_data[2]     = flush_rolled_back;
        read_data[3]     = bist_busy;
        read_data[4]     = bist_done;
        read_data[5]     = bist_pass;
        read_data[9:8]   = fatal;
        read_data[27:16] = bist_fail;
      end
      WORD_INTERVAL: begin
        read_data[15:0] = (interval_length == 16'd0) ? 16'd1 : interval_length;
      end
      WORD_WATCHDOG: begin
        read_data[15:0] = watchdog_limit;
      end
      WORD_INJECT: begin
        read_data[16:0] = {inject_armed, inject_enable_b, inject_bit_b, inject_enable_a, inject_bit_a};
      end
      default: begin
        if (access_index[3]) begin
          read_data[15:0] = counts[access_index[2:0]];
        end
      end
    endcase
  end

endmodule
