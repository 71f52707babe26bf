// ============================================================================
// sram_1p_256x64.sv
// Single-port 256x64 SRAM macro wrapper
// ============================================================================

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_wdata
);

  // The BIST enables fan out to every macro of a kind, and the macro's clock
  // energy follows its BIST enables whatever BIST_EN selects, so a macro
  // outside the running group sees them low.
  RM_IHPSG13_1P_256x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_en && bist_men),
    .A_BIST_WEN  (bist_en && bist_wen),
    .A_BIST_REN  (bist_en && bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST_EN switches the macro's internal clock, so both enables must be low
  // in the cycle before, the cycle of and the cycle after every change. A
  // reset abandons a test and drops both at once, so changes caused by a
  // reset are not checked. The reset is read only here.
  quiet_before_bist_switch : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) && $past(reset_n, 2) && (bist_en != $past(bist_en)))
      |-> !men && !bist_men && !$past(men) && !$past(bist_men));
  quiet_after_bist_switch : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) && $past(reset_n, 2) && $past(reset_n, 3) && ($past(bist_en) != $past(bist_en, 2)))
      |-> !men && !bist_men);

endmodule
