// ============================================================================
// mac_lane.sv
// Conjugate multiply-accumulate lane
// ============================================================================

module mac_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic        operand_last,
  input  logic        lane_enable,
  output logic        result_valid,
  output logic [31:0] result_i,
  output logic [31:0] result_q
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic active;
  logic product_valid;
  logic sum_valid;
  logic accumulator_last;
  logic clock_enable;
  logic lane_clk;

  assign active       = operand_valid & lane_enable;
  assign clock_enable = ~reset_n | active | product_valid | sum_valid | accumulator_last | result_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic               product_first;
  logic               product_last;

  assign a_i = operand_a[11:0];
  assign a_q = operand_a[23:12];
  assign b_i = operand_b[11:0];
  assign b_q = operand_b[23:12];

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      product_ii    <= '0;
      product_qq    <= '0;
      product_iq    <= '0;
      product_qi    <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_ii    <= a_i * b_i;
      product_qq    <= a_q * b_q;
      product_iq    <= a_i * b_q;
      product_qi    <= a_q * b_i;
      product_valid <= active;
      product_first <= active & operand_first;
      product_last  <= active & operand_last;
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // The conjugate of a is taken through the signs of its products. A cycle
  // without a sample gives zero sums, so that the accumulators hold.
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic               sum_first;
  logic               sum_last;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      sum_i     <= '0;
      sum_q     <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_i     <= product_valid ? 25'(product_ii) + 25'(product_qq) : '0;
      sum_q     <= product_valid ? 25'(product_iq) - 25'(product_qi) : '0;
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last  <= product_last;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Each pass starts the accumulators at 2, the rounding constant of the
  // result, so that the result is the accumulator shifted right by two.
  logic signed [33:0] accumulator_i;
  logic signed [33:0] accumulator_q;
  logic signed [33:0] base_i;
  logic signed [33:0] base_q;

  assign base_i = sum_first ? 34'sd2 : accumulator_i;
  assign base_q = sum_first ? 34'sd2 : accumulator_q;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      accumulator_i    <= '0;
      accumulator_q    <= '0;
      accumulator_last <= 1'b0;
    end else begin
      accumulator_i    <= base_i + 34'(sum_i);
      accumulator_q    <= base_q + 34'(sum_q);
      accumulator_last <= sum_valid & sum_last;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      result_i     <= '0;
      result_q     <= '0;
      result_valid <= 1'b0;
    end else begin
      if (accumulator_last) begin
        result_i <= 32'(accumulator_i >>> 2);
        result_q <= 32'(accumulator_q >>> 2);
      end
      result_valid <= accumulator_last;
    end
  end

endmodule
