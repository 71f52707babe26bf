// ============================================================================
// reset_synchronizer.sv
// Reset pin synchronized at both edges
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Assertion is synchronous too, so that the SRAM pins change only on
  // clock edges in the reset cycle.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
