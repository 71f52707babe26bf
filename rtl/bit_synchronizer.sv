// ============================================================================
// bit_synchronizer.sv
// Two-flop synchronizer for one level
// ============================================================================

module bit_synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Synchronizer flops carry no reset, so that the reset itself can cross
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
