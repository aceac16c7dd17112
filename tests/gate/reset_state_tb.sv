// ----------------------------------------------------------------------
// reset_state_tb.sv   Control outputs known after reset from X
// ----------------------------------------------------------------------

module reset_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD   = 8.333;
  localparam real PCLK_PERIOD  = 25.0;
  localparam real RESET_START  = 20.0;
  localparam real RESET_ACTED  = RESET_START + 2 * PCLK_PERIOD;
  localparam int  RESET_CYCLES = 24;
  localparam int  IDLE_CYCLES  = 800;
  localparam int  CONTROLS     = 13;

  // ----------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------
  // Data and address inputs stay X for the whole run, as they may while
  // their valid is low.
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        core_lead_valid;
  logic        core_chk_valid;
  logic        core_lkup_valid;
  logic        m_axi_awready;
  logic        m_axi_wready;
  logic        m_axi_bvalid;
  logic [1:0]  m_axi_bresp;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  wire         core_lead_ready;
  wire         core_chk_ready;
  wire         core_lkup_ready;
  wire         core_lkup_rsp_valid;
  wire         core_lkup_rsp_err;
  wire         core_cut;
  wire         core_commit;
  wire         core_rollback;
  wire         m_axi_awvalid;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire         apb_pready;
  wire         apb_pslverr;

  rlb dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (),
    .core_lead_valid     (core_lead_valid),
    .core_lead_ready     (core_lead_ready),
    .core_lead_addr      (32'bx),
    .core_lead_data      (64'bx),
    .core_lead_strb      (8'bx),
    .core_chk_valid      (core_chk_valid),
    .core_chk_ready      (core_chk_ready),
    .core_chk_addr       (32'bx),
    .core_chk_data       (64'bx),
    .core_chk_strb       (8'bx),
    .core_lkup_valid     (core_lkup_valid),
    .core_lkup_ready     (core_lkup_ready),
    .core_lkup_addr      (29'bx),
    .core_lkup_rsp_valid (core_lkup_rsp_valid),
    .core_lkup_rsp_data  (),
    .core_lkup_rsp_mask  (),
    .core_lkup_rsp_err   (core_lkup_rsp_err),
    .core_cut            (core_cut),
    .core_commit         (core_commit),
    .core_rollback       (core_rollback),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awaddr        (),
    .m_axi_awlen         (),
    .m_axi_awsize        (),
    .m_axi_awburst       (),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (),
    .m_axi_wstrb         (),
    .m_axi_wlast         (),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // ----------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------
  wire [CONTROLS-1:0] controls = {
    core_lead_ready, core_chk_ready, core_lkup_ready, core_lkup_rsp_valid,
    core_lkup_rsp_err, core_cut, core_commit, core_rollback,
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, apb_pready, apb_pslverr
  };

  string control_names [CONTROLS] = '{
    "apb_pslverr", "apb_pready", "m_axi_bready", "m_axi_wvalid",
    "m_axi_awvalid", "core_rollback", "core_commit", "core_cut",
    "core_lkup_rsp_err", "core_lkup_rsp_valid", "core_lkup_ready",
    "core_chk_ready", "core_lead_ready"
  };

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

  // ----------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------
  // Every control output is sampled at each falling edge of either clock
  // from the time the asserted resets have acted, and must be 0 while
  // they are held. The checker port stays not ready until a lead store
  // is placed, so only the lead and lookup ports must become ready.
  bit  in_window;
  bit  in_reset;
  int  samples;
  int  unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];
  int  reset_nonzero [CONTROLS];
  real ready_time;

  task automatic sample();
    if (!in_window)
      return;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_samples[i] == 0)
          first_unknown[i] = $realtime;
        unknown_samples[i]++;
      end else if (in_reset && controls[i] !== 1'b0)
        reset_nonzero[i]++;
    end
    if (ready_time < 0 && !in_reset && core_lead_ready === 1'b1 && core_lkup_ready === 1'b1)
      ready_time = $realtime;
  endtask

  always @(negedge clk)
    sample();

  always @(negedge pclk)
    sample();

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin
    real release_time;
    real window_end;
    int  failures;

    ready_time = -1.0;

    // Every input is X from power-up until the resets are applied
    #(RESET_START);
    rst_n           = 1'b0;
    presetn         = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 8'd0;
    core_lead_valid = 1'b0;
    core_chk_valid  = 1'b0;
    core_lkup_valid = 1'b0;
    m_axi_awready   = 1'b0;
    m_axi_wready    = 1'b0;
    m_axi_bvalid    = 1'b0;
    m_axi_bresp     = 2'd0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;

    #(RESET_ACTED - RESET_START);
    in_window = 1;
    in_reset  = 1;

    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 3);
    release_time = $realtime;
    in_reset = 0;
    rst_n    = 1'b1;
    #(PCLK_PERIOD * 0.37);
    presetn  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    window_end = $realtime;
    in_window  = 0;

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------
    $display("window %.1f ns to %.1f ns, resets asserted at %.1f ns and released at %.1f ns, %0d samples",
             RESET_ACTED, window_end, RESET_START, release_time, samples);
    $display("output               unknown  first unknown (ns)  nonzero in reset");
    failures = 0;
    for (int i = CONTROLS - 1; i >= 0; i--)
      $display("%s  %7d  %18s  %16d", padded(control_names[i], 19), unknown_samples[i],
               unknown_samples[i] ? $sformatf("%.1f", first_unknown[i]) : "-", reset_nonzero[i]);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown_samples[i] != 0) begin
        $display("FAIL %s unknown at %0d samples from %.1f ns", control_names[i], unknown_samples[i],
                 first_unknown[i]);
        failures++;
      end
      if (reset_nonzero[i] != 0) begin
        $display("FAIL %s high at %0d samples in reset", control_names[i], reset_nonzero[i]);
        failures++;
      end
    end
    if (ready_time < 0) begin
      $display("FAIL the lead and lookup ports were not ready %0d cycles after reset", IDLE_CYCLES);
      failures++;
    end else
      $display("lead and lookup ports ready at %.1f ns, %0d clk cycles after the release",
               ready_time, $rtoi((ready_time - release_time) / CLK_PERIOD));

    if (samples == 0)
      failures++;
    if (failures != 0) begin
      $display("FAIL reset state: %0d faults", failures);
      $error("reset state failed");
    end else
      $display("PASS reset state: %0d control outputs 0 or 1 at all %0d samples", CONTROLS, samples);
    $finish;
  end

endmodule
