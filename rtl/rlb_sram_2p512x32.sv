// ----------------------------------------------------------------------
// rlb_sram_2p512x32.sv   Wrapper of one 512x32 two-port index macro
// ----------------------------------------------------------------------

module rlb_sram_2p512x32 (
  input  logic        clk,
  input  logic        rd_ce,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_ce,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd_ce,
  input  logic [8:0]  bist_rd_addr,
  input  logic        bist_wr_ce,
  input  logic [8:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_ce),
    .A_WEN       (1'b0),
    .A_REN       (rd_ce),
    .A_ADDR      (rd_addr),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd_ce),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_rd_ce),
    .A_BIST_ADDR (bist_rd_addr),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (wr_ce),
    .B_WEN       (wr_ce),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr_ce),
    .B_BIST_WEN  (bist_wr_ce),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_wr_addr),
    .B_BIST_DIN  (bist_wr_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
