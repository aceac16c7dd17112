// ----------------------------------------------------------------------
// rlb_axi_mem.sv   AXI4 write-only memory with stalls and errors
// ----------------------------------------------------------------------

module rlb_axi_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_axi_awvalid,
  output logic        m_axi_awready,
  input  logic [31:0] m_axi_awaddr,
  input  logic        m_axi_wvalid,
  output logic        m_axi_wready,
  input  logic [63:0] m_axi_wdata,
  input  logic [7:0]  m_axi_wstrb,
  output logic        m_axi_bvalid,
  input  logic        m_axi_bready,
  output logic [1:0]  m_axi_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int          aw_stall_pct;
  int          w_stall_pct;
  int          b_delay_max;
  int          b_delay_fixed;
  bit          hold_off;
  longint      error_write;
  logic [1:0]  error_resp;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  logic [7:0]  memory [logic [31:0]];
  int          write_count [logic [28:0]];
  logic [31:0] aw_q[$];
  logic [63:0] wd_q[$];
  logic [7:0]  ws_q[$];
  logic [31:0] b_addr_q[$];
  logic [63:0] b_data_q[$];
  logic [7:0]  b_strb_q[$];
  longint      b_due_q[$];
  logic [1:0]  b_resp_q[$];
  longint      writes;
  longint      responses;
  longint      errors_sent;
  longint      now;

  initial begin
    aw_stall_pct = 0;
    w_stall_pct  = 0;
    b_delay_max  = 0;
    b_delay_fixed = 0;
    hold_off     = 0;
    error_write  = -1;
    error_resp   = 2'd2;
    writes       = 0;
    responses    = 0;
    errors_sent  = 0;
    now          = 0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bvalid  = 1'b0;
    m_axi_bresp   = 2'd0;
  end

  function automatic logic [7:0] peek(logic [31:0] addr, output bit present);
    present = memory.exists(addr);
    return present ? memory[addr] : 8'h00;
  endfunction

  function automatic int writes_to(logic [28:0] dword);
    return write_count.exists(dword) ? write_count[dword] : 0;
  endfunction

  function automatic int outstanding();
    return b_due_q.size() + (m_axi_bvalid ? 1 : 0);
  endfunction

  // ----------------------------------------------------------------------
  // Channels. rst_n resets the fabric side too, dropping every write.
  // ----------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_q.delete();
      wd_q.delete();
      ws_q.delete();
      b_addr_q.delete();
      b_data_q.delete();
      b_strb_q.delete();
      b_due_q.delete();
      b_resp_q.delete();
      writes        = 0;
      responses     = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      m_axi_bresp   <= 2'd0;
    end else begin
      now++;

      // address and data handshakes
      if (m_axi_awvalid && m_axi_awready)
        aw_q.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) begin
        wd_q.push_back(m_axi_wdata);
        ws_q.push_back(m_axi_wstrb);
      end

      // pair them in order and schedule the response
      while (aw_q.size() != 0 && wd_q.size() != 0) begin
        b_addr_q.push_back(aw_q.pop_front());
        b_data_q.push_back(wd_q.pop_front());
        b_strb_q.push_back(ws_q.pop_front());
        if (b_delay_fixed > 0)
          b_due_q.push_back(now + b_delay_fixed);
        else
          b_due_q.push_back(now + (b_delay_max > 0 ? $urandom_range(b_delay_max, 0) : 0));
        b_resp_q.push_back(writes == error_write ? error_resp : 2'd0);
        writes++;
      end

      // response handshake applies the write
      if (m_axi_bvalid && m_axi_bready) begin
        logic [31:0] addr;
        logic [63:0] data;
        logic [7:0]  strb;
        logic [1:0]  resp;
        addr = b_addr_q.pop_front();
        data = b_data_q.pop_front();
        strb = b_strb_q.pop_front();
        resp = b_resp_q.pop_front();
        void'(b_due_q.pop_front());
        if (resp < 2) begin
          write_count[addr[31:3]] = writes_to(addr[31:3]) + 1;
          for (int b = 0; b < 8; b++)
            if (strb[b])
              memory[{addr[31:3], 3'(b)}] = data[8*b +: 8];
        end else
          errors_sent++;
        responses++;
      end

      if (m_axi_bvalid && !m_axi_bready) begin
        m_axi_bvalid <= 1'b1;
      end else if (b_due_q.size() != 0 && b_due_q[0] <= now && !hold_off) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp  <= b_resp_q[0];
      end else begin
        m_axi_bvalid <= 1'b0;
        m_axi_bresp  <= 2'd0;
      end

      m_axi_awready <= !hold_off && ($urandom_range(99, 0) >= aw_stall_pct);
      m_axi_wready  <= !hold_off && ($urandom_range(99, 0) >= w_stall_pct);
    end
  end

endmodule
