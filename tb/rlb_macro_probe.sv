// ----------------------------------------------------------------------
// rlb_macro_probe.sv   Macro enable counts and stuck read bits
// ----------------------------------------------------------------------
// Each probe also writes, on every rising edge of its macro's clock, the
// functional enable, the BIST enable and the BIST port's enable as the
// macro takes them on that edge into rlb_tb.macro_men, macro_bist_en and
// macro_bist_men, indexed by the macro's BIST_FAIL bit. The bench reads
// them on the falling edge that follows (+test=bist_lookup).

// Bit of BIST_FAIL that a macro reports, from the name of its instance
function automatic int rlb_macro_fail_bit(string path);
  int bank;
  int way;
  bank = -1;
  way  = -1;
  for (int i = 0; i + 8 < path.len(); i++) begin
    if (path.substr(i, i + 6) == "g_bank[")
      bank = path.getc(i + 7) - "0";
    if (path.substr(i, i + 5) == "g_way[")
      way = path.getc(i + 6) - "0";
  end
  if (bank >= 0) begin
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_high")
        return 2 * bank + 1;
    return 2 * bank;
  end
  return way >= 0 ? 8 + way : -1;
endfunction

// ----------------------------------------------------------------------
// Log macros
// ----------------------------------------------------------------------

module rlb_log_macro_probe (
  input wire clk,
  input wire enable,
  input wire bist_en,
  input wire bist_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  int bit_number;
  bit stuck;

  initial begin
    bit_number = rlb_macro_fail_bit($sformatf("%m"));
    stuck      = 0;
    if (bit_number < 0 || bit_number > 7)
      $error("macro probe %m has no log bank in its name");
    else
      rlb_tb.macro_probes++;
  end

  always @(posedge clk)
    if (enable === 1'b1 && bit_number >= 0)
      rlb_tb.log_enables[bit_number]++;

  // The enables that the macro takes on this edge
  always @(posedge clk)
    if (bit_number >= 0 && bit_number <= 7) begin
      rlb_tb.macro_men[bit_number]      = enable;
      rlb_tb.macro_bist_en[bit_number]  = bist_en;
      rlb_tb.macro_bist_men[bit_number] = bist_enable;
    end

  // Read data bit 5 stuck at 0, changed between edges
  always @(negedge clk)
    if (!stuck && rlb_tb.stuck_macro == bit_number) begin
      stuck = 1;
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[5] = 1'b0;
    end else if (stuck && rlb_tb.stuck_macro != bit_number) begin
      stuck = 0;
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[5];
    end

endmodule

// ----------------------------------------------------------------------
// Index macros
// ----------------------------------------------------------------------

// BIST reads them through port A
module rlb_index_macro_probe (
  input wire clk,
  input wire enable,
  input wire bist_en,
  input wire bist_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  int bit_number;
  bit stuck;

  initial begin
    bit_number = rlb_macro_fail_bit($sformatf("%m"));
    stuck      = 0;
    if (bit_number < 8 || bit_number > 11)
      $error("macro probe %m has no index way in its name");
    else
      rlb_tb.macro_probes++;
  end

  // The port A enables that the macro takes on this edge
  always @(posedge clk)
    if (bit_number >= 8 && bit_number <= 11) begin
      rlb_tb.macro_men[bit_number]      = enable;
      rlb_tb.macro_bist_en[bit_number]  = bist_en;
      rlb_tb.macro_bist_men[bit_number] = bist_enable;
    end

  always @(negedge clk)
    if (!stuck && rlb_tb.stuck_macro == bit_number) begin
      stuck = 1;
      force RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[5] = 1'b0;
    end else if (stuck && rlb_tb.stuck_macro != bit_number) begin
      stuck = 0;
      release RM_IHPSG13_2P_512x32_c2_bm_bist.A_DOUT[5];
    end

endmodule

// ----------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------
// Bound in the bench runs on the RTL only, as the lost-cycle count is.
// Sign-off's bench must not reach inside the block, so its runs have no
// probe and leave the cases that need one unchecked.
bind RM_IHPSG13_1P_512x64_c2_bm_bist rlb_log_macro_probe u_probe (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .bist_en     (A_BIST_EN),
  .bist_enable (A_BIST_MEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist rlb_index_macro_probe u_probe (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .bist_en     (A_BIST_EN),
  .bist_enable (A_BIST_MEN)
);
