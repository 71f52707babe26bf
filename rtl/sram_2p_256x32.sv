// ============================================================================
// sram_2p_256x32.sv
// Two-port 256x32 macro, A write and B read
// ============================================================================

module sram_2p_256x32 (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_address,
  output logic [31:0] b_rdata,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [7:0]  bist_a_address,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_address
);

  // Port A writes and port B reads only, in function and in BIST. Port A
  // read data is left open.
  logic [31:0] a_rdata_unused;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_address),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
