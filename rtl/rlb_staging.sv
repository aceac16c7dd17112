// ----------------------------------------------------------------------
// rlb_staging.sv   Staging buffer with lookup search
// ----------------------------------------------------------------------

module rlb_staging #(
  parameter int DEPTH = 16,
  parameter int PW    = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Store input register of the lead port
  input  logic          in_valid,
  input  logic [28:0]   in_addr,
  input  logic [63:0]   in_data,
  input  logic [7:0]    in_strb,
  input  logic          port_ready,
  output logic          room,
  output logic          empty,

  // Probe side
  output logic          probe_avail,
  output logic [28:0]   probe_addr,
  output logic [PW:0]   probe_index,
  input  logic          probe_take,
  input  logic          replay,
  input  logic [PW:0]   replay_index,

  // Store pipeline read and release
  input  logic [PW:0]   read_index,
  output logic [28:0]   read_addr,
  output logic [63:0]   read_data,
  output logic [7:0]    read_strb,
  input  logic          release_head,
  input  logic          discard,

  // Lookup search
  input  logic [28:0]   search_addr,
  input  logic          search_valid,
  input  logic          found_valid,
  output logic [63:0]   search_data,
  output logic [7:0]    search_mask
);

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  logic [PW:0]      head;
  logic [PW:0]      probe;
  logic [PW:0]      tail;
  logic [PW:0]      count;
  logic [DEPTH-1:0] valid;
  logic             write;

  assign write = in_valid & ~discard;
  assign count = tail - head;
  assign empty = count == '0;

  // Room for every store that can still arrive from the port, counting the
  // one in its register and one accepted on the next edge.
  assign room = ({1'b0, count} + (PW+2)'(in_valid) + (PW+2)'(port_ready)) < (PW+2)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      probe <= '0;
      tail  <= '0;
      valid <= '0;
    end else if (discard) begin
      head  <= '0;
      probe <= '0;
      tail  <= '0;
      valid <= '0;
    end else begin
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (release_head) begin
        head <= head + 1'b1;
      end
      if (replay) begin
        probe <= replay_index;
      end else if (probe_take) begin
        probe <= probe + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (write && tail[PW-1:0] == PW'(i)) begin
          valid[i] <= 1'b1;
        end else if (release_head && head[PW-1:0] == PW'(i)) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  logic [28:0] entry_addr [DEPTH];
  logic [63:0] entry_data [DEPTH];
  logic [7:0]  entry_strb [DEPTH];

  // Store data by groups of four entries. A group's data pins are held at
  // 0 unless one of its entries is written, so a store moves the data
  // inputs of four entries instead of every one.
  logic [63:0] group_data [DEPTH/4];

  for (genvar g = 0; g < DEPTH/4; g++) begin : g_group
    assign group_data[g] = in_data & {64{write && tail[PW-1:2] == (PW-2)'(g)}};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    rlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && tail[PW-1:0] == PW'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [28:0] addr_q;
    logic [63:0] data_q;
    logic [7:0]  strb_q;

    always_ff @(posedge gated_clk) begin
      addr_q <= in_addr;
      data_q <= group_data[i/4];
      strb_q <= in_strb;
    end

    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
    assign entry_strb[i] = strb_q;
  end

  // Probe and pipeline reads
  assign probe_avail = probe != tail;
  assign probe_index = probe;
  assign probe_addr  = entry_addr[probe[PW-1:0]];

  assign read_addr = entry_addr[read_index[PW-1:0]];
  assign read_data = entry_data[read_index[PW-1:0]];
  assign read_strb = entry_strb[read_index[PW-1:0]];

  // ----------------------------------------------------------------------
  // Lookup search, stage 0: youngest matching entry per byte
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] younger;
  logic [DEPTH-1:0] select [8];
  logic [DEPTH-1:0] select_q [8];
  logic [7:0]       input_select;
  logic [7:0]       input_select_q;
  logic [63:0]      input_data_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i]   = valid[i] & (entry_addr[i] == search_addr);
      younger[i] = PW'(i) < tail[PW-1:0];
    end
  end

  // Entries below the tail were written after the wrap, so they are the
  // younger group; inside a group the highest index is the youngest.
  always_comb begin
    logic [DEPTH-1:0] candidates;
    logic [DEPTH-1:0] low;
    logic [DEPTH-1:0] group;
    logic             seen;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        candidates[i] = match[i] & entry_strb[i][b];
      end
      low   = candidates & younger;
      group = (|low) ? low : candidates;
      seen  = 1'b0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        select[b][i] = group[i] & ~seen;
        seen         = seen | group[i];
      end
      input_select[b] = in_valid & (in_addr == search_addr) & in_strb[b];
    end
  end

  logic select_clk;

  rlb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q       <= select;
    input_select_q <= input_select;
    input_data_q   <= in_data;
  end

  // ----------------------------------------------------------------------
  // Lookup search, stage 1: byte selection
  // ----------------------------------------------------------------------

  logic [63:0] found_data;
  logic [7:0]  found_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      found_data[8*b +: 8] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        found_data[8*b +: 8] = found_data[8*b +: 8] | ({8{select_q[b][i]}} & entry_data[i][8*b +: 8]);
      end
      found_mask[b] = input_select_q[b] | (|select_q[b]);
      if (input_select_q[b]) begin
        found_data[8*b +: 8] = input_data_q[8*b +: 8];
      end
    end
  end

  logic found_clk;

  rlb_clock_gate u_found_gate (
    .clk         (clk),
    .enable      (found_valid),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    search_data <= found_data;
    search_mask <= found_mask;
  end

endmodule
