// ----------------------------------------------------------------------
// gate_timed_ports.sv   Port trace, unknown outputs and reset windows
// ----------------------------------------------------------------------

module gate_timed_ports (
  input wire        clk,
  input wire        pclk,
  input wire        rst_n,
  input wire        presetn,
  input wire        scan_en,
  input wire [7:0]  scan_out,
  input wire        core_lead_ready,
  input wire        core_chk_ready,
  input wire        core_lkup_ready,
  input wire        core_lkup_rsp_valid,
  input wire [63:0] core_lkup_rsp_data,
  input wire [7:0]  core_lkup_rsp_mask,
  input wire        core_lkup_rsp_err,
  input wire        core_cut,
  input wire        core_commit,
  input wire        core_rollback,
  input wire        m_axi_awvalid,
  input wire [31:0] m_axi_awaddr,
  input wire [7:0]  m_axi_awlen,
  input wire [2:0]  m_axi_awsize,
  input wire [1:0]  m_axi_awburst,
  input wire        m_axi_wvalid,
  input wire [63:0] m_axi_wdata,
  input wire [7:0]  m_axi_wstrb,
  input wire        m_axi_wlast,
  input wire        m_axi_bready,
  input wire [31:0] apb_prdata,
  input wire        apb_pready,
  input wire        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 24;

  string names [PORTS] = '{
    "scan_out", "core_lead_ready", "core_chk_ready", "core_lkup_ready", "core_lkup_rsp_valid",
    "core_lkup_rsp_data", "core_lkup_rsp_mask", "core_lkup_rsp_err", "core_cut", "core_commit",
    "core_rollback", "m_axi_awvalid", "m_axi_awaddr", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst",
    "m_axi_wvalid", "m_axi_wdata", "m_axi_wstrb", "m_axi_wlast", "m_axi_bready", "apb_prdata",
    "apb_pready", "apb_pslverr"
  };

  // ----------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------
  // Every output is read at the rising edge of its clock, before any
  // register behind it has moved, which is the value it held at the end
  // of the cycle. The netlist's outputs change only after their
  // clock-to-output delays, and the RTL's registers only in the edge's
  // nonblocking updates. The APB outputs are read on pclk, because their
  // bits settle at different times after a pclk edge and a clk edge can
  // fall between them. Each line of clk holds their last pclk sample,
  // which a clk edge of the same instant reads before it is replaced.
  logic [33:0] apb_sampled;

  always @(posedge pclk)
    apb_sampled <= {apb_pslverr, apb_pready, apb_prdata};

  function automatic logic [63:0] port_value(int index);
    case (index)
      0:  return 64'(scan_out);
      1:  return 64'(core_lead_ready);
      2:  return 64'(core_chk_ready);
      3:  return 64'(core_lkup_ready);
      4:  return 64'(core_lkup_rsp_valid);
      5:  return core_lkup_rsp_data;
      6:  return 64'(core_lkup_rsp_mask);
      7:  return 64'(core_lkup_rsp_err);
      8:  return 64'(core_cut);
      9:  return 64'(core_commit);
      10: return 64'(core_rollback);
      11: return 64'(m_axi_awvalid);
      12: return 64'(m_axi_awaddr);
      13: return 64'(m_axi_awlen);
      14: return 64'(m_axi_awsize);
      15: return 64'(m_axi_awburst);
      16: return 64'(m_axi_wvalid);
      17: return m_axi_wdata;
      18: return 64'(m_axi_wstrb);
      19: return 64'(m_axi_wlast);
      20: return 64'(m_axi_bready);
      21: return 64'(apb_sampled[31:0]);
      22: return 64'(apb_sampled[32]);
      default: return 64'(apb_sampled[33]);
    endcase
  endfunction

  // The valid that a data output is read with, 1 for the others. An
  // unknown while its valid is low is counted apart. scan_out is read
  // with scan_en.
  function automatic logic port_valid(int index);
    case (index)
      0:              return scan_en;
      5, 6, 7:        return core_lkup_rsp_valid;
      12, 13, 14, 15: return m_axi_awvalid;
      17, 18, 19:     return m_axi_wvalid;
      21, 23:         return apb_sampled[32];
      default:        return 1'b1;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Trace and unknowns
  // ----------------------------------------------------------------------
  int          trace_file;
  int          stop_cycle;
  longint      cycle;
  longint      unknown_samples [PORTS];
  longint      first_unknown   [PORTS];
  longint      last_unknown    [PORTS];
  logic [63:0] unknown_bits    [PORTS] = '{default: 64'd0};
  longint      valid_samples   [PORTS];
  longint      first_valid     [PORTS];
  longint      last_valid      [PORTS];

  initial begin
    string path;
    trace_file = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0)
        $fatal(1, "FAIL cannot write the port trace %s", path);
      $fwrite(trace_file, "cycle");
      foreach (names[i])
        $fwrite(trace_file, " %s", names[i]);
      $fwrite(trace_file, "\n");
    end
    if (!$value$plusargs("stop_cycle=%d", stop_cycle))
      stop_cycle = 0;
  end

  always @(posedge clk) begin
    logic [63:0] value;
    cycle++;
    if (trace_file != 0)
      $fwrite(trace_file, "%0d", cycle);
    for (int i = 0; i < PORTS; i++) begin
      value = port_value(i);
      if (trace_file != 0)
        $fwrite(trace_file, " %h", value);
      if ($isunknown(value)) begin
        if (unknown_samples[i] == 0)
          first_unknown[i] = cycle;
        last_unknown[i] = cycle;
        unknown_samples[i]++;
        if (port_valid(i) !== 1'b0) begin
          if (valid_samples[i] == 0)
            first_valid[i] = cycle;
          last_valid[i] = cycle;
          valid_samples[i]++;
        end
        for (int b = 0; b < 64; b++)
          if ($isunknown(value[b]))
            unknown_bits[i][b] = 1'b1;
      end
    end
    if (trace_file != 0)
      $fwrite(trace_file, "\n");
    if (stop_cycle > 0 && cycle >= stop_cycle) begin
      $display("PORTS stop at clk cycle %0d", cycle);
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Reset windows
  // ----------------------------------------------------------------------
  // Times in ps at which each reset port was asserted and released, so
  // that a timing-check violation can be set against them
  always @(rst_n)
    $display("PORTS reset rst_n %b at %0d ps, clk cycle %0d", rst_n, longint'($realtime * 1000.0), cycle);

  always @(presetn)
    $display("PORTS reset presetn %b at %0d ps, clk cycle %0d", presetn, longint'($realtime * 1000.0), cycle);

  // ----------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------
  final begin
    if (trace_file != 0)
      $fclose(trace_file);
    $display("PORTS sampled %0d clk cycles", cycle);
    for (int i = 0; i < PORTS; i++)
      if (unknown_samples[i] != 0)
        $display("PORTS unknown %s in %0d cycles from %0d to %0d, bits %h, valid in %0d from %0d to %0d", names[i],
                 unknown_samples[i], first_unknown[i], last_unknown[i], unknown_bits[i], valid_samples[i],
                 first_valid[i], last_valid[i]);
  end

endmodule

bind rlb gate_timed_ports u_gate_timed_ports (.*);
