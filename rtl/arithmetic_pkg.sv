// ============================================================================
// arithmetic_pkg.sv
// Number formats shared by the arithmetic units
// ============================================================================

package arithmetic_pkg;

  // Round half up, then saturate. Only positive full scale can overflow.
  function automatic logic [11:0] to_operand(input logic [15:0] sample);
    logic signed [16:0] rounded;
    rounded = $signed({sample[15], sample} + 17'd8) >>> 4;
    if (rounded > 17'sd2047) begin
      to_operand = 12'h7FF;
    end else begin
      to_operand = 12'(rounded);
    end
  endfunction

endpackage
