// ============================================================================
// operand_crossbar.sv
// Operand selection for the lanes
// ============================================================================

module operand_crossbar #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [239:0]        terms,
  input  logic                term_valid,
  input  logic                term_first,
  input  logic                term_last,
  input  logic [255:0]        combiner_outputs,
  input  logic [31:0]         combiner_combined,
  input  logic                combiner_valid,
  input  logic                combiner_first,
  input  logic                combiner_last,
  input  logic [4*LANES-1:0]  next_select_a,
  input  logic [4*LANES-1:0]  next_select_b,
  input  logic [LANES-1:0]    next_lane_enable,
  output logic [24*LANES-1:0] operand_a,
  output logic [24*LANES-1:0] operand_b,
  output logic                operand_valid,
  output logic                operand_first,
  output logic                operand_last,
  output logic [LANES-1:0]    lane_enable
);

  import arithmetic_pkg::to_operand;

  localparam int MODULE_SOURCES   = 10;
  localparam int COMBINER_SOURCES = 9;

  // --------------------------------------------------------------------------
  // Combiner sources
  // --------------------------------------------------------------------------

  logic [32*COMBINER_SOURCES-1:0] combiner_samples;
  logic [24*COMBINER_SOURCES-1:0] combiner_operands;
  logic                           combiner_operand_valid;
  logic                           combiner_operand_first;
  logic                           combiner_operand_last;

  assign combiner_samples = {combiner_combined, combiner_outputs};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      combiner_operands      <= '0;
      combiner_operand_valid <= 1'b0;
      combiner_operand_first <= 1'b0;
      combiner_operand_last  <= 1'b0;
    end else begin
      for (int s = 0; s < COMBINER_SOURCES; s++) begin
        combiner_operands[24*s +: 12]    <= to_operand(combiner_samples[32*s +: 16]);
        combiner_operands[24*s+12 +: 12] <= to_operand(combiner_samples[32*s+16 +: 16]);
      end
      combiner_operand_valid <= combiner_valid;
      combiner_operand_first <= combiner_valid & combiner_first;
      combiner_operand_last  <= combiner_valid & combiner_last;
    end
  end

  // --------------------------------------------------------------------------
  // Source set of the sample at the select stage
  // --------------------------------------------------------------------------

  // Select codes above the last source give zero.
  logic [23:0] sources [16];
  logic        pass_start;
  logic        pass_end;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      sources[s] = '0;
    end
    for (int s = 0; s < MODULE_SOURCES; s++) begin
      sources[s] = terms[24*s +: 24];
    end
    if (!term_valid) begin
      for (int s = 0; s < COMBINER_SOURCES; s++) begin
        sources[s] = combiner_operands[24*s +: 24];
      end
    end
  end

  assign pass_start = (term_valid & term_first) | combiner_operand_first;
  assign pass_end   = (term_valid & term_last) | combiner_operand_last;

  // --------------------------------------------------------------------------
  // Lane operands
  // --------------------------------------------------------------------------

  // A pass takes its selects from the sequencer in the cycle its first
  // sample is here and holds them until the next pass starts.
  logic [4*LANES-1:0] select_a;
  logic [4*LANES-1:0] select_b;
  logic [4*LANES-1:0] pass_select_a;
  logic [4*LANES-1:0] pass_select_b;

  assign pass_select_a = pass_start ? next_select_a : select_a;
  assign pass_select_b = pass_start ? next_select_b : select_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_a      <= '0;
      select_b      <= '0;
      lane_enable   <= '0;
      operand_a     <= '0;
      operand_b     <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      select_a      <= pass_select_a;
      select_b      <= pass_select_b;
      operand_valid <= term_valid | combiner_operand_valid;
      operand_first <= pass_start;
      operand_last  <= pass_end;
      if (pass_start) begin
        lane_enable <= next_lane_enable;
      end
      for (int l = 0; l < LANES; l++) begin
        operand_a[24*l +: 24] <= sources[pass_select_a[4*l +: 4]];
        operand_b[24*l +: 24] <= sources[pass_select_b[4*l +: 4]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The sequencer's gap keeps the two paths apart, and each mode selects only
  // its own sources.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(term_valid && combiner_operand_valid));
      for (int l = 0; l < LANES; l++) begin
        if (pass_start && term_valid && next_lane_enable[l]) begin
          assert (next_select_a[4*l +: 4] < 4'(MODULE_SOURCES) && next_select_b[4*l +: 4] < 4'(MODULE_SOURCES));
        end
        if (pass_start && combiner_operand_valid && next_lane_enable[l]) begin
          assert (next_select_a[4*l +: 4] < 4'(COMBINER_SOURCES) && next_select_b[4*l +: 4] < 4'(COMBINER_SOURCES));
        end
      end
    end
  end

endmodule
