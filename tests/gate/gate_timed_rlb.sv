// ----------------------------------------------------------------------
// gate_timed_rlb.sv   Netlist wrapper with the parent's input timing
// ----------------------------------------------------------------------

// The port budgets count from the clock as it arrives at the port
// registers, where the parent's tree is balanced with the block's. The
// benches drive their inputs at the clock edge of the port, which in the
// timed netlist is ahead of the registers by the tree's insertion delay,
// so each input is delayed here by the mean arrival of its clock. Each
// reset is taken as an input of the clock that its synchronizer runs on.
// With +delay_clocks the clocks are delayed by the same amounts less a
// picosecond, which gives the RTL the netlist's phase between clk and
// pclk at the crossings and keeps each input change after the edge that
// launched it, as the netlist's input wires do.
module rlb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        core_lead_valid,
  output wire        core_lead_ready,
  input  wire [31:0] core_lead_addr,
  input  wire [63:0] core_lead_data,
  input  wire [7:0]  core_lead_strb,
  input  wire        core_chk_valid,
  output wire        core_chk_ready,
  input  wire [31:0] core_chk_addr,
  input  wire [63:0] core_chk_data,
  input  wire [7:0]  core_chk_strb,
  input  wire        core_lkup_valid,
  output wire        core_lkup_ready,
  input  wire [28:0] core_lkup_addr,
  output wire        core_lkup_rsp_valid,
  output wire [63:0] core_lkup_rsp_data,
  output wire [7:0]  core_lkup_rsp_mask,
  output wire        core_lkup_rsp_err,
  output wire        core_cut,
  output wire        core_commit,
  output wire        core_rollback,
  output wire        m_axi_awvalid,
  input  wire        m_axi_awready,
  output wire [31:0] m_axi_awaddr,
  output wire [7:0]  m_axi_awlen,
  output wire [2:0]  m_axi_awsize,
  output wire [1:0]  m_axi_awburst,
  output wire        m_axi_wvalid,
  input  wire        m_axi_wready,
  output wire [63:0] m_axi_wdata,
  output wire [7:0]  m_axi_wstrb,
  output wire        m_axi_wlast,
  input  wire        m_axi_bvalid,
  output wire        m_axi_bready,
  input  wire [1:0]  m_axi_bresp,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Input delays
  // ----------------------------------------------------------------------
  realtime clk_delay;
  realtime pclk_delay;
  bit      delay_clocks;

  initial begin
    if (!$value$plusargs("clk_input_delay=%f", clk_delay))
      $fatal(1, "FAIL no input delay of clk given (+clk_input_delay=NS)");
    if (!$value$plusargs("pclk_input_delay=%f", pclk_delay))
      $fatal(1, "FAIL no input delay of pclk given (+pclk_input_delay=NS)");
    delay_clocks = $test$plusargs("delay_clocks");
    $display("PORTS input delay clk %.3f ns, pclk %.3f ns%s", clk_delay, pclk_delay,
             delay_clocks ? ", clocks as late" : "");
  end

  logic clk_late;
  logic pclk_late;

  always @(clk)
    clk_late <= #(clk_delay - 0.001) clk;

  always @(pclk)
    pclk_late <= #(pclk_delay - 0.001) pclk;

  wire clk_in  = delay_clocks ? clk_late : clk;
  wire pclk_in = delay_clocks ? pclk_late : pclk;

  // Inputs of clk
  logic         rst_n_late;
  logic         test_mode_late;
  logic         scan_en_late;
  logic [6:0]   scan_in_clk_late;
  logic         core_lead_valid_late;
  logic [31:0]  core_lead_addr_late;
  logic [63:0]  core_lead_data_late;
  logic [7:0]   core_lead_strb_late;
  logic         core_chk_valid_late;
  logic [31:0]  core_chk_addr_late;
  logic [63:0]  core_chk_data_late;
  logic [7:0]   core_chk_strb_late;
  logic         core_lkup_valid_late;
  logic [28:0]  core_lkup_addr_late;
  logic         m_axi_awready_late;
  logic         m_axi_wready_late;
  logic         m_axi_bvalid_late;
  logic [1:0]   m_axi_bresp_late;

  always @(rst_n) rst_n_late <= #(clk_delay) rst_n;
  always @(test_mode) test_mode_late <= #(clk_delay) test_mode;
  always @(scan_en) scan_en_late <= #(clk_delay) scan_en;
  always @(scan_in[6:0]) scan_in_clk_late <= #(clk_delay) scan_in[6:0];
  always @(core_lead_valid) core_lead_valid_late <= #(clk_delay) core_lead_valid;
  always @(core_lead_addr) core_lead_addr_late <= #(clk_delay) core_lead_addr;
  always @(core_lead_data) core_lead_data_late <= #(clk_delay) core_lead_data;
  always @(core_lead_strb) core_lead_strb_late <= #(clk_delay) core_lead_strb;
  always @(core_chk_valid) core_chk_valid_late <= #(clk_delay) core_chk_valid;
  always @(core_chk_addr) core_chk_addr_late <= #(clk_delay) core_chk_addr;
  always @(core_chk_data) core_chk_data_late <= #(clk_delay) core_chk_data;
  always @(core_chk_strb) core_chk_strb_late <= #(clk_delay) core_chk_strb;
  always @(core_lkup_valid) core_lkup_valid_late <= #(clk_delay) core_lkup_valid;
  always @(core_lkup_addr) core_lkup_addr_late <= #(clk_delay) core_lkup_addr;
  always @(m_axi_awready) m_axi_awready_late <= #(clk_delay) m_axi_awready;
  always @(m_axi_wready) m_axi_wready_late <= #(clk_delay) m_axi_wready;
  always @(m_axi_bvalid) m_axi_bvalid_late <= #(clk_delay) m_axi_bvalid;
  always @(m_axi_bresp) m_axi_bresp_late <= #(clk_delay) m_axi_bresp;

  // Inputs of pclk
  logic         presetn_late;
  logic         scan_in_pclk_late;
  logic         apb_psel_late;
  logic         apb_penable_late;
  logic         apb_pwrite_late;
  logic [11:0]  apb_paddr_late;
  logic [31:0]  apb_pwdata_late;

  always @(presetn) presetn_late <= #(pclk_delay) presetn;
  always @(scan_in[7]) scan_in_pclk_late <= #(pclk_delay) scan_in[7];
  always @(apb_psel) apb_psel_late <= #(pclk_delay) apb_psel;
  always @(apb_penable) apb_penable_late <= #(pclk_delay) apb_penable;
  always @(apb_pwrite) apb_pwrite_late <= #(pclk_delay) apb_pwrite;
  always @(apb_paddr) apb_paddr_late <= #(pclk_delay) apb_paddr;
  always @(apb_pwdata) apb_pwdata_late <= #(pclk_delay) apb_pwdata;

  // ----------------------------------------------------------------------
  // Netlist
  // ----------------------------------------------------------------------
  rlb_netlist u_netlist (
    .clk                 (clk_in),
    .rst_n               (rst_n_late),
    .pclk                (pclk_in),
    .presetn             (presetn_late),
    .test_mode           (test_mode_late),
    .scan_en             (scan_en_late),
    .scan_in             ({scan_in_pclk_late, scan_in_clk_late}),
    .scan_out            (scan_out),
    .core_lead_valid     (core_lead_valid_late),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (core_lead_addr_late),
    .core_lead_data      (core_lead_data_late),
    .core_lead_strb      (core_lead_strb_late),
    .core_chk_valid      (core_chk_valid_late),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (core_chk_addr_late),
    .core_chk_data       (core_chk_data_late),
    .core_chk_strb       (core_chk_strb_late),
    .core_lkup_valid     (core_lkup_valid_late),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_addr      (core_lkup_addr_late),
    .core_lkup_rsp_valid (core_lkup_rsp_valid),
    .core_lkup_rsp_data  (core_lkup_rsp_data),
    .core_lkup_rsp_mask  (core_lkup_rsp_mask),
    .core_lkup_rsp_err   (core_lkup_rsp_err),
    .core_cut            (core_cut),
    .core_commit         (core_commit),
    .core_rollback       (core_rollback),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready_late),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready_late),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid_late),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp_late),
    .apb_psel            (apb_psel_late),
    .apb_penable         (apb_penable_late),
    .apb_pwrite          (apb_pwrite_late),
    .apb_paddr           (apb_paddr_late),
    .apb_pwdata          (apb_pwdata_late),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

endmodule
