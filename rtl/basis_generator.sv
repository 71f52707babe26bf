// ============================================================================
// basis_generator.sv
// Memory-polynomial terms and target of one module
// ============================================================================

module basis_generator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         module_valid,
  input  logic         module_first,
  input  logic         module_last,
  input  logic [31:0]  module_drive,
  input  logic [31:0]  module_target,
  output logic [239:0] terms,
  output logic         term_valid,
  output logic         term_first,
  output logic         term_last
);

  import arithmetic_pkg::to_operand;

  localparam int LATENCY = 7;

  // --------------------------------------------------------------------------
  // Sample flags
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_line;
  logic [LATENCY-1:0] first_line;
  logic [LATENCY-1:0] last_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_line <= '0;
      first_line <= '0;
      last_line  <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], module_valid};
      first_line <= {first_line[LATENCY-2:0], module_valid & module_first};
      last_line  <= {last_line[LATENCY-2:0], module_valid & module_last};
    end
  end

  assign term_valid = valid_line[LATENCY-1];
  assign term_first = first_line[LATENCY-1];
  assign term_last  = last_line[LATENCY-1];

  // --------------------------------------------------------------------------
  // Stage 1: operands
  // --------------------------------------------------------------------------

  logic signed [11:0] xi_1;
  logic signed [11:0] xq_1;
  logic        [23:0] target_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xi_1     <= '0;
      xq_1     <= '0;
      target_1 <= '0;
    end else begin
      xi_1     <= to_operand(module_drive[15:0]);
      xq_1     <= to_operand(module_drive[31:16]);
      target_1 <= {to_operand(module_target[31:16]), to_operand(module_target[15:0])};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: squares
  // --------------------------------------------------------------------------

  // Bits 1:0 of a square are 0 and x[0], so only bits 22:2 are stored.
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;
  logic        [20:0] square_i_2;
  logic        [20:0] square_q_2;
  logic signed [11:0] xi_2;
  logic signed [11:0] xq_2;
  logic        [23:0] target_2;

  assign square_i = xi_1 * xi_1;
  assign square_q = xq_1 * xq_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_i_2 <= '0;
      square_q_2 <= '0;
      xi_2       <= '0;
      xq_2       <= '0;
      target_2   <= '0;
    end else begin
      square_i_2 <= 21'(square_i >> 2);
      square_q_2 <= 21'(square_q >> 2);
      xi_2       <= xi_1;
      xq_2       <= xq_1;
      target_2   <= target_1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: m2 and s2
  // --------------------------------------------------------------------------

  logic [23:0] p2;
  logic [15:0] m2_3;
  logic [11:0] s2_3;
  logic signed [11:0] xi_3;
  logic signed [11:0] xq_3;
  logic        [23:0] target_3;

  assign p2 = {1'b0, square_i_2, 1'b0, xi_2[0]} + {1'b0, square_q_2, 1'b0, xq_2[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m2_3     <= '0;
      s2_3     <= '0;
      xi_3     <= '0;
      xq_3     <= '0;
      target_3 <= '0;
    end else begin
      m2_3     <= 16'((p2 + 24'd128) >> 8);
      s2_3     <= 12'((p2 + 24'd2048) >> 12);
      xi_3     <= xi_2;
      xq_3     <= xq_2;
      target_3 <= target_2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: p4 and the products of t3
  // --------------------------------------------------------------------------

  // Each rounded result fits its width, so the bits above it and the bits
  // below the rounding bit are not stored.
  logic        [26:0] p4;
  logic signed [28:0] product_i_m2;
  logic signed [28:0] product_q_m2;
  logic        [16:0] p4_4;
  logic        [12:0] product_i_m2_4;
  logic        [12:0] product_q_m2_4;
  logic signed [11:0] xi_4;
  logic signed [11:0] xq_4;
  logic        [23:0] target_4;

  assign p4           = s2_3 * m2_3;
  assign product_i_m2 = xi_3 * $signed({1'b0, m2_3});
  assign product_q_m2 = xq_3 * $signed({1'b0, m2_3});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p4_4           <= '0;
      product_i_m2_4 <= '0;
      product_q_m2_4 <= '0;
      xi_4           <= '0;
      xq_4           <= '0;
      target_4       <= '0;
    end else begin
      p4_4           <= 17'(p4 >> 10);
      product_i_m2_4 <= 13'(product_i_m2 >>> 14);
      product_q_m2_4 <= 13'(product_q_m2 >>> 14);
      xi_4           <= xi_3;
      xq_4           <= xq_3;
      target_4       <= target_3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: m4 and t3
  // --------------------------------------------------------------------------

  logic        [11:0] rounded_t3_i;
  logic        [11:0] rounded_t3_q;
  logic        [15:0] m4_5;
  logic        [23:0] t3_5;
  logic signed [11:0] xi_5;
  logic signed [11:0] xq_5;
  logic        [23:0] target_5;

  assign rounded_t3_i = 12'((product_i_m2_4 + 13'd1) >> 1);
  assign rounded_t3_q = 12'((product_q_m2_4 + 13'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m4_5     <= '0;
      t3_5     <= '0;
      xi_5     <= '0;
      xq_5     <= '0;
      target_5 <= '0;
    end else begin
      m4_5     <= 16'((p4_4 + 17'd1) >> 1);
      t3_5     <= {rounded_t3_q, rounded_t3_i};
      xi_5     <= xi_4;
      xq_5     <= xq_4;
      target_5 <= target_4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: products of t5
  // --------------------------------------------------------------------------

  logic signed [28:0] product_i_m4;
  logic signed [28:0] product_q_m4;
  logic        [12:0] product_i_m4_6;
  logic        [12:0] product_q_m4_6;
  logic        [23:0] t3_6;
  logic        [23:0] t1_6;
  logic        [23:0] target_6;

  assign product_i_m4 = xi_5 * $signed({1'b0, m4_5});
  assign product_q_m4 = xq_5 * $signed({1'b0, m4_5});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_i_m4_6 <= '0;
      product_q_m4_6 <= '0;
      t3_6           <= '0;
      t1_6           <= '0;
      target_6       <= '0;
    end else begin
      product_i_m4_6 <= 13'(product_i_m4 >>> 14);
      product_q_m4_6 <= 13'(product_q_m4 >>> 14);
      t3_6           <= t3_5;
      t1_6           <= {xq_5, xi_5};
      target_6       <= target_5;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: t5 and the taps
  // --------------------------------------------------------------------------

  // The taps shift on valid samples only and clear on the first sample of a
  // pass, so that no term of the previous pass reaches n = 0 or n = 1.
  logic [11:0] rounded_t5_i;
  logic [11:0] rounded_t5_q;
  logic [23:0] t5_6;
  logic [71:0] tap0;
  logic [71:0] tap1;
  logic [71:0] tap2;
  logic [23:0] target_7;

  assign rounded_t5_i = 12'((product_i_m4_6 + 13'd1) >> 1);
  assign rounded_t5_q = 12'((product_q_m4_6 + 13'd1) >> 1);
  assign t5_6         = {rounded_t5_q, rounded_t5_i};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap0     <= '0;
      tap1     <= '0;
      tap2     <= '0;
      target_7 <= '0;
    end else begin
      target_7 <= target_6;
      if (valid_line[LATENCY-2]) begin
        tap0 <= {t5_6, t3_6, t1_6};
        if (first_line[LATENCY-2]) begin
          tap1 <= '0;
          tap2 <= '0;
        end else begin
          tap1 <= tap0;
          tap2 <= tap1;
        end
      end
    end
  end

  assign terms = {target_7, tap2, tap1, tap0};

endmodule
