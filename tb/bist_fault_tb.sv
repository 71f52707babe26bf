// ============================================================================
// bist_fault_tb.sv
// BIST run with one planted memory fault
// ============================================================================

module bist_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  dpd_adapt_tb bench ();

  // ==========================================================================
  // BIST_EN of every macro, in BIST_FAIL order
  // ==========================================================================

  logic [12:0] bist_enable;

`ifdef BIST_NETLIST
  assign bist_enable[0]  = bench.dut.\u_capture_store.cap_module0.macro .A_BIST_EN;
  assign bist_enable[1]  = bench.dut.\u_capture_store.cap_module1.macro .A_BIST_EN;
  assign bist_enable[2]  = bench.dut.\u_capture_store.cap_module2.macro .A_BIST_EN;
  assign bist_enable[3]  = bench.dut.\u_capture_store.cap_module3.macro .A_BIST_EN;
  assign bist_enable[4]  = bench.dut.\u_capture_store.cap_module4.macro .A_BIST_EN;
  assign bist_enable[5]  = bench.dut.\u_capture_store.cap_module5.macro .A_BIST_EN;
  assign bist_enable[6]  = bench.dut.\u_capture_store.cap_module6.macro .A_BIST_EN;
  assign bist_enable[7]  = bench.dut.\u_capture_store.cap_module7.macro .A_BIST_EN;
  assign bist_enable[8]  = bench.dut.\u_capture_store.cap_combined.macro .A_BIST_EN;
  assign bist_enable[9]  = bench.dut.\u_equation_store.equation_module0.macro .A_BIST_EN;
  assign bist_enable[10] = bench.dut.\u_equation_store.equation_module1.macro .A_BIST_EN;
  assign bist_enable[11] = bench.dut.\u_equation_store.equation_combiner.macro .A_BIST_EN;
  assign bist_enable[12] = bench.dut.\u_coefficient_store.coefficients.macro .A_BIST_EN;
`else
  assign bist_enable[0]  = bench.dut.u_capture_store.cap_module0.macro.A_BIST_EN;
  assign bist_enable[1]  = bench.dut.u_capture_store.cap_module1.macro.A_BIST_EN;
  assign bist_enable[2]  = bench.dut.u_capture_store.cap_module2.macro.A_BIST_EN;
  assign bist_enable[3]  = bench.dut.u_capture_store.cap_module3.macro.A_BIST_EN;
  assign bist_enable[4]  = bench.dut.u_capture_store.cap_module4.macro.A_BIST_EN;
  assign bist_enable[5]  = bench.dut.u_capture_store.cap_module5.macro.A_BIST_EN;
  assign bist_enable[6]  = bench.dut.u_capture_store.cap_module6.macro.A_BIST_EN;
  assign bist_enable[7]  = bench.dut.u_capture_store.cap_module7.macro.A_BIST_EN;
  assign bist_enable[8]  = bench.dut.u_capture_store.cap_combined.macro.A_BIST_EN;
  assign bist_enable[9]  = bench.dut.u_equation_store.equation_module0.macro.A_BIST_EN;
  assign bist_enable[10] = bench.dut.u_equation_store.equation_module1.macro.A_BIST_EN;
  assign bist_enable[11] = bench.dut.u_equation_store.equation_combiner.macro.A_BIST_EN;
  assign bist_enable[12] = bench.dut.u_coefficient_store.coefficients.macro.A_BIST_EN;
`endif

  // ==========================================================================
  // Group windows of the first march
  // ==========================================================================

  localparam logic [12:0] GROUP_MACROS [3] = '{13'h000F, 13'h01F0, 13'h1E00};

  localparam int WAITING = 0;
  localparam int ENABLED = 1;
  localparam int ENDED   = 2;

  // March C- twice on one group
  localparam int MARCH_CYCLES = 2 * 10 * 256;

  int      group_phase [3] = '{WAITING, WAITING, WAITING};
  realtime group_from  [3];
  realtime group_to    [3];
  bit      windows_done = 1'b0;

  // A later march (the bench abandons a second one with rst_n) is not timed.
  always @(bist_enable) begin
    int groups_high;
    if (!windows_done) begin
      groups_high = 0;
      for (int group = 0; group < 3; group++) begin
        if (|(bist_enable & GROUP_MACROS[group]) === 1'b1)
          groups_high++;
        if (group_phase[group] == WAITING && |(bist_enable & GROUP_MACROS[group]) === 1'b1) begin
          group_phase[group] = ENABLED;
          group_from[group]  = $realtime;
          $display("FIGURE bist_group%0d_from_ns %0d", group + 1, int'(group_from[group]));
        end else if (group_phase[group] == ENABLED && (bist_enable & GROUP_MACROS[group]) === 13'h0) begin
          group_phase[group] = ENDED;
          group_to[group]    = $realtime;
          $display("FIGURE bist_group%0d_to_ns %0d", group + 1, int'(group_to[group]));
        end else if (group_phase[group] == ENDED && |(bist_enable & GROUP_MACROS[group]) === 1'b1) begin
          bench.fail($sformatf("BIST_EN of group %0d rose again before the march ended", group + 1));
        end
      end
      if (groups_high > 1)
        bench.fail($sformatf("BIST_EN of two groups high at once (0x%04h)", bist_enable));
      if (group_phase[2] == ENDED) begin
        windows_done = 1'b1;
        for (int group = 0; group < 3; group++)
          if (group_phase[group] != ENDED || (group > 0 && group_from[group] < group_to[group - 1]))
            bench.fail($sformatf("BIST group %0d window missing or out of order", group + 1));
          else if (group_to[group] - group_from[group] < MARCH_CYCLES * bench.clk_period_ns)
            bench.fail($sformatf("BIST group %0d window shorter than %0d cycles", group + 1, MARCH_CYCLES));
      end
    end
  end

  final
    if (!windows_done)
      $display("ERROR: the BIST group windows of the first march are incomplete");

`ifndef BIST_NETLIST

  // ==========================================================================
  // Planted fault
  // ==========================================================================

  string fault_name      = "";
  int    fault_macro     = -1;
  bit    descending_only = 1'b0;
  int    activations     = 0;
  int    march_count     = 0;
  logic  fault_active;
  logic  aggressor_before;

  always @(posedge bench.dut.u_march_bist.busy)
    march_count++;

  // The fault acts during the first march alone, so that the rest of the run
  // sees sound memories.
  assign fault_active = (march_count == 1) && (bench.dut.u_march_bist.busy === 1'b1);

  // Data output bit held at a value
  `define OUTPUT_STUCK(pin, value) \
    begin \
      wait (fault_active); \
      force pin = value; \
      activations++; \
      wait (!fault_active); \
      release pin; \
    end

  // Cell set back to a value after every write
  `define CELL_STUCK(cell, value) \
    forever begin \
      @(negedge bench.clk); \
      if (fault_active && cell !== value) begin \
        cell = value; \
        activations++; \
      end \
    end

  // Cell inverted once, after the march's first write of its word
  `define CELL_FLIP(macro, cell, address) \
    begin \
      @(posedge bench.clk iff (fault_active && macro.A_BIST_EN === 1'b1 && macro.A_BIST_MEN === 1'b1 && \
                                macro.A_BIST_WEN === 1'b1 && macro.A_BIST_ADDR === 8'(address))); \
      @(negedge bench.clk); \
      cell = ~cell; \
      activations++; \
    end

  // Idempotent coupling fault <up;0>: a rise of the aggressor clears the victim
  `define COUPLING(aggressor, victim) \
    forever begin \
      aggressor_before = aggressor; \
      @(negedge bench.clk); \
      if (fault_active && aggressor_before === 1'b0 && aggressor === 1'b1) begin \
        victim = 1'b0; \
        activations++; \
      end \
    end

  initial begin
    if ($value$plusargs("fault=%s", fault_name)) begin
      descending_only = $test$plusargs("descending_only");
      case (fault_name)
        "output_stuck0_cap_module5": begin
          fault_macro = 5;
          `OUTPUT_STUCK(bench.dut.u_capture_store.cap_module5.macro.A_DOUT[40], 1'b0)
        end
        "output_stuck1_cap_combined": begin
          fault_macro = 8;
          `OUTPUT_STUCK(bench.dut.u_capture_store.cap_combined.macro.A_DOUT[31], 1'b1)
        end
        "output_stuck0_coefficients": begin
          fault_macro = 12;
          `OUTPUT_STUCK(bench.dut.u_coefficient_store.coefficients.macro.B_DOUT[5], 1'b0)
        end
        "cell_stuck1_equation_module1": begin
          fault_macro = 10;
          `CELL_STUCK(bench.dut.u_equation_store.equation_module1.macro.i_SRAM_1P_behavioral_bm_bist.memory[200][63],
                      1'b1)
        end
        "cell_flip_cap_module2": begin
          fault_macro = 2;
          `CELL_FLIP(bench.dut.u_capture_store.cap_module2.macro,
                     bench.dut.u_capture_store.cap_module2.macro.i_SRAM_1P_behavioral_bm_bist.memory[77][12], 77)
        end
        "coupling_down_cap_module0": begin
          fault_macro     = 0;
          descending_only = 1'b1;
          `COUPLING(bench.dut.u_capture_store.cap_module0.macro.i_SRAM_1P_behavioral_bm_bist.memory[100][1],
                    bench.dut.u_capture_store.cap_module0.macro.i_SRAM_1P_behavioral_bm_bist.memory[101][0])
        end
        "coupling_same_bit_equation_combiner": begin
          fault_macro = 11;
          `COUPLING(bench.dut.u_equation_store.equation_combiner.macro.i_SRAM_1P_behavioral_bm_bist.memory[100][0],
                    bench.dut.u_equation_store.equation_combiner.macro.i_SRAM_1P_behavioral_bm_bist.memory[101][0])
        end
        "coupling_same_bit_odd_equation_module0": begin
          fault_macro = 9;
          `COUPLING(bench.dut.u_equation_store.equation_module0.macro.i_SRAM_1P_behavioral_bm_bist.memory[101][0],
                    bench.dut.u_equation_store.equation_module0.macro.i_SRAM_1P_behavioral_bm_bist.memory[102][0])
        end
        default:
          bench.fail($sformatf("unknown fault %s", fault_name));
      endcase
    end
  end

  // ==========================================================================
  // Mismatches by march element
  // ==========================================================================

  // The fail flags take a read three edges after the controller issued it,
  // so the march position is delayed by as much.
  string element_names [6] = '{"0 (w0)", "1 up (r0,w1)", "2 up (r1,w0)", "3 down (r0,w1)", "4 down (r1,w0)",
                               "5 down (r0)"};
  string background_names [2] = '{"solid", "checkerboard"};

  logic [11:0] position [3];
  int          hits          [13][2][6];
  int          first_address [13][2][6];
  bit          flagged       [13];

  always @(posedge bench.clk) begin
    int background;
    int element;
    int address;
    background = int'(position[2][11]);
    element    = int'(position[2][10:8]);
    address    = int'(position[2][7:0]);
    if (march_count == 1 && bench.dut.u_march_bist.compare === 1'b1)
      for (int m = 0; m < 13; m++)
        if (bench.dut.u_march_bist.mismatch[m] === 1'b1 && bench.dut.u_march_bist.group_enable[m] === 1'b1) begin
          if (hits[m][background][element] == 0)
            first_address[m][background][element] = address;
          hits[m][background][element]++;
          if (!flagged[m])
            $display("BIST first mismatch of %s at %0d ns: %s background, element %s, address %0d",
                     bench.macro_names[m], int'($realtime), background_names[background], element_names[element],
                     address);
          flagged[m] = 1'b1;
        end
    position[2] <= position[1];
    position[1] <= position[0];
    position[0] <= {bench.dut.u_march_bist.background, bench.dut.u_march_bist.element,
                    bench.dut.u_march_bist.address};
  end

  // Summary and checks at the end of the first march
  always @(negedge bench.dut.u_march_bist.busy)
    if (march_count == 1) begin
      if (fault_name != "")
        $display("BIST fault %s in %s (BIST_FAIL bit %0d), acted %0d times", fault_name,
                 (fault_macro >= 0) ? bench.macro_names[fault_macro] : "none", fault_macro, activations);
      for (int m = 0; m < 13; m++)
        for (int background = 0; background < 2; background++)
          for (int element = 0; element < 6; element++)
            if (hits[m][background][element] > 0) begin
              $display("BIST mismatches of %s: %s background, element %s, %0d reads, first at address %0d",
                       bench.macro_names[m], background_names[background], element_names[element],
                       hits[m][background][element], first_address[m][background][element]);
              if (m != fault_macro)
                bench.fail($sformatf("the march flagged %s, which holds no planted fault", bench.macro_names[m]));
              else if (descending_only && element < 3)
                bench.fail($sformatf("an ascending element (%s) flagged the fault %s", element_names[element],
                                     fault_name));
            end
      if (fault_macro >= 0 && activations == 0)
        bench.fail($sformatf("the fault %s never acted", fault_name));
      if (fault_macro >= 0 && !flagged[fault_macro])
        bench.fail($sformatf("the march flagged no read of %s", bench.macro_names[fault_macro]));
    end

`else

  initial
    if ($test$plusargs("fault="))
      bench.fail("faults are planted in RTL runs only");

`endif

endmodule
