// ----------------------------------------------------------------------
// rlb_sram_1p512x64.sv   Wrapper of one 512x64 single-port log macro
// ----------------------------------------------------------------------

module rlb_sram_1p512x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_ce),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_ce & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
