// ============================================================================
// pass_sequencer.sv
// Fit and pass schedule of an update
// ============================================================================

module pass_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset_n,

  // Commands and status
  input  logic               update,
  input  logic [8:0]         fit_mask,
  input  logic               update_clear,
  output logic               busy,
  output logic               done,
  output logic [31:0]        update_cycles,

  // Sample reads
  output logic               sample_read,
  output logic [7:0]         sample_address,
  output logic [2:0]         sample_module,
  output logic               sample_combiner,
  output logic               sample_first,
  output logic               sample_last,

  // Pass selects
  output logic [4*LANES-1:0] next_select_a,
  output logic [4*LANES-1:0] next_select_b,
  output logic [LANES-1:0]   next_lane_enable,

  // Result tags
  output logic               tag_push,
  output logic [3:0]         tag_fit,
  output logic [5:0]         tag_base_entry,
  output logic [LANES-1:0]   tag_lane_enable,
  input  logic               results_idle
);

  localparam int MODULE_ENTRIES   = 54;
  localparam int COMBINER_ENTRIES = 44;
  localparam int COMBINER_FIT     = 8;

  // Latency from the read registers to the select stage of the crossbar. The
  // module path has the selection register and the basis generator (LATENCY),
  // the combiner path the crossbar's conversion register.
  localparam int MODULE_PATH_LATENCY   = 1 + 7;
  localparam int COMBINER_PATH_LATENCY = 1;
  localparam int COMBINER_GAP          = MODULE_PATH_LATENCY - COMBINER_PATH_LATENCY;
  localparam int GAP_BITS              = $clog2(COMBINER_GAP);

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------
  // Entry e of a fit reads sources (a, b) as {a, b}, four bits each. Covariance
  // entries take the upper triangle row by row, then the cross entries pair
  // every basis source with the last source.
  function automatic logic [64*8-1:0] entry_table(input int sources);
    logic [64*8-1:0] table_bits;
    int              entry;
    table_bits = '0;
    entry      = 0;
    for (int i = 0; i < sources - 1; i++) begin
      for (int j = i; j < sources - 1; j++) begin
        table_bits[8*entry +: 8] = {4'(i), 4'(j)};
        entry++;
      end
    end
    for (int i = 0; i < sources - 1; i++) begin
      table_bits[8*entry +: 8] = {4'(i), 4'(sources - 1)};
      entry++;
    end
    return table_bits;
  endfunction

  localparam logic [64*8-1:0] MODULE_TABLE   = entry_table(10);
  localparam logic [64*8-1:0] COMBINER_TABLE = entry_table(9);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    READ,
    GAP,
    DRAIN
  } state_t;

  state_t     state;
  logic [8:0] remaining;
  logic [3:0] fit;
  logic [5:0] base_entry;
  logic [GAP_BITS-1:0] gap_count;

  function automatic logic [3:0] lowest_fit(input logic [8:0] mask);
    lowest_fit = 4'd0;
    for (int f = 8; f >= 0; f--) begin
      if (mask[f])
        lowest_fit = 4'(f);
    end
  endfunction

  logic [3:0] next_fit;
  logic [6:0] fit_entries;
  logic       last_pass;
  logic       to_combiner;

  assign next_fit    = lowest_fit(remaining);
  assign fit_entries = (fit == 4'(COMBINER_FIT)) ? 7'(COMBINER_ENTRIES) : 7'(MODULE_ENTRIES);
  assign last_pass   = (7'(base_entry) + 7'(LANES)) >= fit_entries;
  assign to_combiner = (next_fit == 4'(COMBINER_FIT)) && (fit != 4'(COMBINER_FIT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= IDLE;
      remaining       <= 9'd0;
      fit             <= 4'd0;
      base_entry      <= 6'd0;
      gap_count       <= '0;
      sample_read     <= 1'b0;
      sample_address  <= 8'd0;
      sample_first    <= 1'b0;
      sample_last     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (update && (fit_mask != 9'd0)) begin
            state          <= READ;
            fit            <= lowest_fit(fit_mask);
            remaining      <= fit_mask & ~(9'd1 << lowest_fit(fit_mask));
            base_entry     <= 6'd0;
            sample_read    <= 1'b1;
            sample_address <= 8'd0;
            sample_first   <= 1'b1;
            sample_last    <= 1'b0;
          end
        end

        READ: begin
          if (!sample_last) begin
            sample_address <= sample_address + 8'd1;
            sample_first   <= 1'b0;
            sample_last    <= (sample_address == 8'd254);
          end else if (!last_pass) begin
            base_entry     <= base_entry + 6'(LANES);
            sample_address <= 8'd0;
            sample_first   <= 1'b1;
            sample_last    <= 1'b0;
          end else if (remaining == 9'd0) begin
            state       <= DRAIN;
            sample_read <= 1'b0;
            sample_last <= 1'b0;
          end else if (to_combiner && (COMBINER_GAP > 0)) begin
            state       <= GAP;
            gap_count   <= GAP_BITS'(COMBINER_GAP - 1);
            sample_read <= 1'b0;
            sample_last <= 1'b0;
          end else begin
            fit            <= next_fit;
            remaining      <= remaining & ~(9'd1 << next_fit);
            base_entry     <= 6'd0;
            sample_address <= 8'd0;
            sample_first   <= 1'b1;
            sample_last    <= 1'b0;
          end
        end

        GAP: begin
          if (gap_count == '0) begin
            state          <= READ;
            fit            <= next_fit;
            remaining      <= remaining & ~(9'd1 << next_fit);
            base_entry     <= 6'd0;
            sample_read    <= 1'b1;
            sample_address <= 8'd0;
            sample_first   <= 1'b1;
          end else begin
            gap_count <= gap_count - 1'b1;
          end
        end

        DRAIN: begin
          if (results_idle)
            state <= IDLE;
        end
      endcase
    end
  end

  assign busy            = (state != IDLE);
  assign sample_module   = fit[2:0];
  assign sample_combiner = (fit == 4'(COMBINER_FIT));

  // --------------------------------------------------------------------------
  // Pass selects and tags
  // --------------------------------------------------------------------------
  // The selects follow the pass one cycle after its first read, long before
  // its first sample reaches the crossbar, which latches them then.
  logic [LANES-1:0]   lane_enable;
  logic [4*LANES-1:0] select_a;
  logic [4*LANES-1:0] select_b;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] entry;
      logic [7:0] pair;
      entry = 7'(base_entry) + 7'(l);
      if (sample_combiner)
        pair = COMBINER_TABLE[8*entry[5:0] +: 8];
      else
        pair = MODULE_TABLE[8*entry[5:0] +: 8];
      lane_enable[l]       = (entry < fit_entries);
      select_a[4*l +: 4]   = pair[7:4];
      select_b[4*l +: 4]   = pair[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_select_a    <= '0;
      next_select_b    <= '0;
      next_lane_enable <= '0;
    end else begin
      next_select_a    <= select_a;
      next_select_b    <= select_b;
      next_lane_enable <= lane_enable;
    end
  end

  assign tag_push        = sample_first;
  assign tag_fit         = fit;
  assign tag_base_entry  = base_entry;
  assign tag_lane_enable = lane_enable;

  // --------------------------------------------------------------------------
  // Done flag and cycle count
  // --------------------------------------------------------------------------
  // The count runs from the first cycle out of idle to the cycle of the last
  // equation write, the cycle before the writer reports idle.
  logic [15:0] cycle_count;
  logic        finishing;

  assign finishing = (state == DRAIN) && results_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done        <= 1'b0;
      cycle_count <= 16'd0;
    end else begin
      if (state == IDLE && update) begin
        done        <= (fit_mask == 9'd0);
        cycle_count <= 16'd0;
      end else if (update_clear) begin
        done <= 1'b0;
      end else if (finishing) begin
        done <= 1'b1;
      end

      if (busy && !finishing)
        cycle_count <= cycle_count + 16'd1;
    end
  end

  assign update_cycles = {16'd0, cycle_count};

endmodule
