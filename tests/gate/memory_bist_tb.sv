// ----------------------------------------------------------------------
// memory_bist_tb.sv   Memory BIST run over APB on the netlist
// ----------------------------------------------------------------------

package memory_bist_count;
  timeunit 1ns;
  timeprecision 1ps;

  int   monitors;
  int   marched;
  event report;
endpackage

// ----------------------------------------------------------------------
// Macro monitor
// ----------------------------------------------------------------------
// Bound into every macro, it counts the writes and reads made through the
// BIST pins, so that a BIST that passes without marching still fails.
module memory_bist_monitor #(
  parameter int WORDS = 512
) (
  input wire write_clk,
  input wire write_enable,
  input wire read_clk,
  input wire read_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import memory_bist_count::*;

  // One March C- pass, five writes and five reads of each word
  localparam int MARCH_OPERATIONS = 5 * WORDS;

  int writes;
  int reads;

  initial
    monitors++;

  always @(posedge write_clk)
    if (write_enable === 1'b1)
      writes++;

  always @(posedge read_clk)
    if (read_enable === 1'b1)
      reads++;

  always @(report) begin
    $display("%8d  %8d  %m", writes, reads);
    if (writes >= MARCH_OPERATIONS && reads >= MARCH_OPERATIONS)
      marched++;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_bist_monitor u_bist_monitor (
  .write_clk    (A_BIST_CLK),
  .write_enable (A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
  .read_clk     (A_BIST_CLK),
  .read_enable  (A_BIST_EN & A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN)
);

// The two-port macros are written through port B and read through port A
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_bist_monitor u_bist_monitor (
  .write_clk    (B_BIST_CLK),
  .write_enable (B_BIST_EN & B_BIST_MEN & B_BIST_WEN),
  .read_clk     (A_BIST_CLK),
  .read_enable  (A_BIST_EN & A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN)
);

module memory_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import memory_bist_count::*;

  localparam real         CLK_PERIOD     = 8.333;
  localparam real         PCLK_PERIOD    = 25.0;
  localparam int          MACROS         = 12;
  localparam int          BIST_LIMIT     = 60000;
  localparam int          READY_LIMIT    = 4000;
  localparam int          POLL_LIMIT     = 4000;
  localparam int          PORT_LAG_LIMIT = 16;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam int          READY          = 0;
  localparam int          FLUSH_BUSY     = 1;
  localparam int          BIST_BUSY      = 3;
  localparam int          BIST_DONE      = 4;
  localparam int          BIST_PASS      = 5;

  // ----------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         core_lead_ready;
  wire         core_chk_ready;
  wire         core_lkup_ready;
  wire         m_axi_awvalid;
  wire         m_axi_wvalid;

  rlb dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (),
    .core_lead_valid     (1'b0),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (32'd0),
    .core_lead_data      (64'd0),
    .core_lead_strb      (8'd0),
    .core_chk_valid      (1'b0),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (32'd0),
    .core_chk_data       (64'd0),
    .core_chk_strb       (8'd0),
    .core_lkup_valid     (1'b0),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_addr      (29'd0),
    .core_lkup_rsp_valid (),
    .core_lkup_rsp_data  (),
    .core_lkup_rsp_mask  (),
    .core_lkup_rsp_err   (),
    .core_cut            (),
    .core_commit         (),
    .core_rollback       (),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (1'b1),
    .m_axi_awaddr        (),
    .m_axi_awlen         (),
    .m_axi_awsize        (),
    .m_axi_awburst       (),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (1'b1),
    .m_axi_wdata         (),
    .m_axi_wstrb         (),
    .m_axi_wlast         (),
    .m_axi_bvalid        (1'b0),
    .m_axi_bready        (),
    .m_axi_bresp         (2'd0),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The clocks are asynchronous, so pclk starts offset from clk
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int clk_cycles;

  always @(posedge clk)
    clk_cycles++;

  // ----------------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------------
  // Signals change 1 ns after a rising edge of pclk and pready is sampled
  // at the falling edge before, which avoids races with the netlist's
  // zero-delay flops.
  int failures;

  // The simulator's own text leads the line of $fatal, so a time-out
  // prints its FAIL line first
  task automatic time_out(string what);
    $display("FAIL time-out: %s, at clk cycle %0d", what, clk_cycles);
    $fatal(1, "memory BIST check stopped on a time-out");
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0) begin
        $display("FAIL apb_pready is %b in an access to %h at %.1f ns", apb_pready, addr, $realtime);
        failures++;
      end
      waits++;
      if (waits > POLL_LIMIT)
        time_out($sformatf("APB access to %h not ready after %0d pclk cycles", addr, waits));
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("FAIL apb_pslverr is %b in an access to %h", apb_pslverr, addr);
      failures++;
    end

    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    transfer(1'b1, addr, wdata, rdata);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    logic [31:0] id;
    logic [31:0] expected_id;
    logic [31:0] status;
    int          request_cycle;
    int          done_cycle;
    int          ready_cycle;
    bit          busy_seen;
    int          port_lag;

    failures    = 0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // Reset from X, clocks running
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (24) @(posedge clk);
    #2;
    rst_n = 1'b1;
    #7;
    presetn = 1'b1;

    // ID as the specification gives it
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("FAIL no +id= value to check ID against");
      failures++;
    end
    apb_read(ADDR_ID, id);
    $display("ID %h", id);
    if (id !== expected_id) begin
      $display("FAIL ID reads %h, not %h", id, expected_id);
      failures++;
    end

    // Index clear
    do
      apb_read(ADDR_STATUS, status);
    while (status[READY] !== 1'b1 && clk_cycles < READY_LIMIT);
    if (status[READY] !== 1'b1)
      time_out($sformatf("STATUS.READY not set after %0d clk cycles, STATUS %h", clk_cycles, status));
    $display("index clear done by clk cycle %0d, STATUS %h", clk_cycles, status);

    // BIST
    apb_write(ADDR_CTRL, 32'h0000_0002);
    request_cycle = clk_cycles;
    busy_seen     = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($isunknown(status)) begin
        $display("FAIL STATUS reads %h", status);
        failures++;
      end
      if (status[BIST_BUSY] === 1'b1)
        busy_seen = 1;
    end while (status[BIST_DONE] !== 1'b1 && clk_cycles - request_cycle < BIST_LIMIT);
    done_cycle = clk_cycles;

    if (status[BIST_DONE] !== 1'b1)
      time_out($sformatf("BIST not done %0d clk cycles after the request, limit %0d, STATUS %h",
                         done_cycle - request_cycle, BIST_LIMIT, status));
    $display("BIST done %0d clk cycles after the request, STATUS %h, BIST_FAIL %h",
             done_cycle - request_cycle, status, status[27:16]);
    if (!busy_seen) begin
      $display("FAIL BIST_BUSY was never seen");
      failures++;
    end
    if (status[BIST_PASS] !== 1'b1 || status[27:16] !== 12'd0) begin
      $display("FAIL BIST result: BIST_PASS %b, BIST_FAIL %h", status[BIST_PASS], status[27:16]);
      failures++;
    end
    if (status[9:8] !== 2'd0) begin
      $display("FAIL FATAL is %0d", status[9:8]);
      failures++;
    end

    // Ports ready again after the index clear that follows BIST
    do
      apb_read(ADDR_STATUS, status);
    while ((status[BIST_BUSY] !== 1'b0 || status[READY] !== 1'b1) && clk_cycles - done_cycle < READY_LIMIT);
    ready_cycle = clk_cycles;
    if (status[BIST_BUSY] !== 1'b0 || status[FLUSH_BUSY] !== 1'b0 || status[READY] !== 1'b1) begin
      $display("FAIL STATUS %h %0d clk cycles after BIST_DONE", status, ready_cycle - done_cycle);
      failures++;
    end
    // The ports follow STATUS.READY within a few cycles
    port_lag = 0;
    do begin
      @(negedge clk);
      port_lag++;
    end while ((core_lead_ready !== 1'b1 || core_lkup_ready !== 1'b1) && port_lag < PORT_LAG_LIMIT);
    if (core_lead_ready !== 1'b1 || core_lkup_ready !== 1'b1) begin
      $display("FAIL after BIST core_lead_ready %b, core_lkup_ready %b", core_lead_ready, core_lkup_ready);
      failures++;
    end
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) begin
      $display("FAIL AXI write valid after BIST with no stores");
      failures++;
    end
    $display("ready again %0d clk cycles after BIST_DONE, STATUS %h, ports %0d cycles later",
             ready_cycle - done_cycle, status, port_lag);

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------
    $display("  writes     reads  macro");
    -> report;
    #1;
    $display("macros %0d, fully marched %0d", monitors, marched);
    if (monitors != MACROS || marched != MACROS) begin
      $display("FAIL %0d of %0d macros saw a full March C- through their BIST pins",
               marched, MACROS);
      failures++;
    end

    if (failures != 0) begin
      $display("FAIL memory BIST: %0d faults", failures);
      $error("memory BIST failed");
    end else
      $display("PASS memory BIST: %0d macros passed in %0d clk cycles", MACROS, done_cycle - request_cycle);
    $finish;
  end

endmodule
