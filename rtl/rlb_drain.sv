// ----------------------------------------------------------------------
// rlb_drain.sv   Read-ahead and AXI4 write-back of a matched half
// ----------------------------------------------------------------------

module rlb_drain #(
  parameter int BUFFER = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Half to drain
  input  logic          start,
  input  logic          start_half,
  input  logic [10:0]   start_count,
  output logic          active,
  output logic          done,

  // Bank reads
  input  logic          block_next,
  output logic          issue,
  output logic          issue_half,
  output logic [1:0]    issue_banks,
  output logic [8:0]    issue_row,
  input  logic [411:0]  decoded,
  input  logic [3:0]    decoded_single,
  input  logic [3:0]    decoded_double,

  // AXI4 write master
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [31:0]   m_axi_awaddr,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [63:0]   m_axi_wdata,
  output logic [7:0]    m_axi_wstrb,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [1:0]    m_axi_bresp,

  // Invalidation of written entries
  output logic          inval_valid,
  output logic [1:0]    inval_way,
  output logic [8:0]    inval_set,
  input  logic          inval_room,
  input  logic          inval_idle,

  output logic [1:0]    fatal,
  output logic          idle,
  output logic [1:0]    count_corrected,
  output logic [1:0]    count_uncorrectable,
  output logic          count_axi_error
);

  localparam int BW = $clog2(BUFFER);

  // ----------------------------------------------------------------------
  // Read-ahead, both banks of a row at once
  // ----------------------------------------------------------------------

  logic        half;
  logic [10:0] total;
  logic [9:0]  next_row;
  logic [10:0] sent;
  logic [3:0]  returning [1:4];
  logic [BW:0] buffer_count;
  logic [BW:0] reserved;
  logic [10:0] first_entry;

  assign first_entry = {next_row, 1'b0};
  assign issue_half  = half;
  assign issue_row   = next_row[8:0];
  assign issue_banks = {first_entry + 11'd1 < total, 1'b1};
  assign issue       = active && fatal == 2'd0 && first_entry < total && !block_next
                     && (reserved + (BW+1)'(2) <= (BW+1)'(BUFFER));

  // Entries on their way to the buffer
  always_comb begin
    reserved = buffer_count;
    for (int s = 1; s <= 4; s++) begin
      reserved = reserved + (BW+1)'(returning[s][0]) + (BW+1)'(returning[s][1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        returning[s] <= '0;
      end
    end else begin
      returning[1] <= issue ? {2'b0, issue_banks} : 4'b0;
      for (int s = 2; s <= 4; s++) begin
        returning[s] <= returning[s-1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Buffer
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic        bad;
    logic [1:0]  way;
    logic [7:0]  strb;
    logic [28:0] addr;
    logic [63:0] data;
  } drain_t;

  drain_t      buffer [BUFFER];
  logic [BW-1:0] write_pointer;
  logic [BW-1:0] read_pointer;
  drain_t      arriving [2];
  logic [1:0]  arrive;
  logic        send;
  logic        stop_bad;
  drain_t      front;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [102:0] entry;
      entry       = decoded[103*(2*half + k) +: 103];
      arriving[k] = '{bad: decoded_double[2*half + k], way: entry[102:101], strb: entry[100:93],
                      addr: entry[92:64], data: entry[63:0]};
    end
    arrive = returning[4][1:0];
  end

  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer
    logic gated_clk;
    logic take_low;
    logic take_high;

    assign take_low  = arrive[0] && write_pointer == BW'(i);
    assign take_high = arrive[1] && BW'(write_pointer + BW'(arrive[0])) == BW'(i);

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_low | take_high),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    drain_t entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= take_low ? arriving[0] : arriving[1];
    end

    assign buffer[i] = entry_q;
  end

  assign front    = buffer[read_pointer];
  assign stop_bad = buffer_count != '0 && front.bad && fatal == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      write_pointer <= write_pointer + BW'(arrive[0]) + BW'(arrive[1]);
      read_pointer  <= read_pointer + BW'(send);
      buffer_count  <= buffer_count + (BW+1)'(arrive[0]) + (BW+1)'(arrive[1]) - (BW+1)'(send);
    end
  end

  assign count_corrected     = {1'b0, arrive[0] & decoded_single[2*half]} + {1'b0, arrive[1] & decoded_single[2*half + 1]};
  assign count_uncorrectable = {1'b0, arrive[0] & decoded_double[2*half]} + {1'b0, arrive[1] & decoded_double[2*half + 1]};

  // ----------------------------------------------------------------------
  // AXI4 write channels
  // ----------------------------------------------------------------------

  logic [3:0] outstanding;
  logic       address_free;
  logic       data_free;
  logic       response;
  logic [1:0] response_code;
  logic [8:0] front_set;

  assign address_free = ~m_axi_awvalid | m_axi_awready;
  assign data_free    = ~m_axi_wvalid | m_axi_wready;
  assign send         = buffer_count != '0 && !front.bad && fatal == 2'd0
                      && address_free && data_free && !outstanding[3];

  rlb_hash u_hash (
    .address (front.addr),
    .set     (front_set)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
      m_axi_bready  <= 1'b0;
      response      <= 1'b0;
      response_code <= 2'd0;
    end else begin
      m_axi_awvalid <= send | (m_axi_awvalid & ~m_axi_awready);
      m_axi_wvalid  <= send | (m_axi_wvalid & ~m_axi_wready);
      m_axi_bready  <= inval_room;
      response      <= m_axi_bvalid & m_axi_bready;
      response_code <= m_axi_bresp;
    end
  end

  logic channel_clk;

  rlb_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    m_axi_awaddr <= {front.addr, 3'b000};
    m_axi_wdata  <= front.data;
    m_axi_wstrb  <= front.strb;
  end

  // ----------------------------------------------------------------------
  // Outstanding writes and responses
  // ----------------------------------------------------------------------

  logic [8:0] pending_set [8];
  logic [1:0] pending_way [8];
  logic [2:0] pending_head;
  logic [2:0] pending_tail;
  logic       response_ok;

  assign response_ok = response & ~response_code[1];

  logic pending_clk;

  rlb_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set[pending_tail] <= front_set;
    pending_way[pending_tail] <= front.way;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      outstanding  <= '0;
    end else begin
      pending_tail <= pending_tail + 3'(send);
      pending_head <= pending_head + 3'(response);
      outstanding  <= outstanding + 4'(send) - 4'(response);
    end
  end

  assign inval_valid     = response_ok;
  assign inval_set       = pending_set[pending_head];
  assign inval_way       = pending_way[pending_head];
  assign count_axi_error = response & response_code[1];

  // ----------------------------------------------------------------------
  // Drain state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      half     <= 1'b0;
      total    <= '0;
      next_row <= '0;
      sent     <= '0;
      fatal    <= 2'd0;
    end else begin
      if (start) begin
        active   <= 1'b1;
        half     <= start_half;
        total    <= start_count;
        next_row <= '0;
        sent     <= '0;
      end else begin
        if (issue) begin
          next_row <= next_row + 1'b1;
        end
        if (send) begin
          sent <= sent + 1'b1;
        end
        if (done) begin
          active <= 1'b0;
        end
      end
      if (stop_bad) begin
        fatal <= 2'd1;
      end else if (response && response_code[1] && fatal == 2'd0) begin
        fatal <= 2'd2;
      end
    end
  end

  assign done = active && !start && sent == total && outstanding == '0 && !response && inval_idle
              && fatal == 2'd0 && !m_axi_awvalid && !m_axi_wvalid;
  assign idle = outstanding == '0 && !response && !m_axi_awvalid && !m_axi_wvalid;

endmodule
