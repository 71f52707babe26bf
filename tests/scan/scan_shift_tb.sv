// ============================================================================
// scan_shift_tb.sv
// Shift of test patterns through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Block in shift
  // ==========================================================================
  // clk and pclk come from one source in shift, so that the lockup latch
  // is the only thing between the two sections of the last chain.
  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dpd_adapt dut (
    .clk         (shift_clock),
    .rst_n       (1'b1),
    .pclk        (shift_clock),
    .presetn     (1'b1),
    .cap_data    ('0),
    .cap_valid   (1'b0),
    .cap_trigger (1'b0),
    .coef_data   (),
    .coef_valid  (),
    .coef_first  (),
    .coef_last   (),
    .coef_ready  (1'b0),
    .paddr       ('0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      ('0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial shift_clock = 1'b0;
  always #(PERIOD / 2.0) shift_clock = ~shift_clock;

  // ==========================================================================
  // Chain lengths from the chain list
  // ==========================================================================
  int listed [CHAINS];
  int longest;
  int fill;
  int code_bits;
  int steps;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), listed[chain]) || listed[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (listed[chain] > longest)
        longest = listed[chain];
    end
    fill      = longest + 16;
    code_bits = $clog2(longest);
    steps     = (3 + code_bits) * fill;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each segment is longer than the longest chain: a walking one, whose
  // position differs from chain to chain so that crossed chains show in the
  // length, then 0011 repeated, then one segment for each bit of the flop
  // position, and zeros to flush the last segment out.
  function automatic int walking_step(int chain);
    return 3 + 7 * chain;
  endfunction

  function automatic logic pattern_bit(int chain, int step);
    int segment;
    int offset;
    if (step < 0)
      return 1'bx;
    segment = step / fill;
    offset  = step % fill;
    if (segment == 0)
      return offset == walking_step(chain);
    if (segment == 1)
      return ((offset + chain) % 4) >= 2;
    if (segment < 2 + code_bits)
      return ((fill - 1 - offset) >> (segment - 2)) & 1;
    return 1'b0;
  endfunction

  // Every flop is checked at the end of each segment, where a code segment
  // leaves position p holding one bit of p
  function automatic logic snapshot_step(int step);
    int segment;
    segment = step / fill;
    return step % fill == 0 && segment >= 1 && segment <= 2 + code_bits;
  endfunction

  // ==========================================================================
  // Flop positions
  // ==========================================================================
  int position_errors [CHAINS];

  task automatic check_position(input int chain, input int position, input string name,
                                input logic value, input int step);
    logic expected;
    expected = pattern_bit(chain, step - 1 - position);
    if (value !== expected) begin
      position_errors[chain]++;
      if (position_errors[chain] <= 3)
        $display("position: chain %0d position %0d %s holds %b after %0d shifts, expected %b",
                 chain, position, name, value, step, expected);
    end
  endtask

  // check_positions(step), written from the chain list
  `include "scan_positions.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic [CHAINS-1:0] observed [];

  initial begin
    scan_in = '0;
    #1;
    observed = new[steps];
    for (int chain = 0; chain < CHAINS; chain++)
      position_errors[chain] = 0;

    // Output sampled and input changed at the falling edge, half a period
    // from the shifting edge on either side
    for (int step = 0; step < steps; step++) begin
      @(negedge shift_clock);
      observed[step] = scan_out;
      if (snapshot_step(step))
        check_positions(step);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, step);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  task automatic report();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int stream_errors;
      int first_error;
      measured      = -1;
      stream_errors = 0;
      first_error   = -1;

      for (int step = walking_step(chain); step < steps; step++) begin
        if (observed[step][chain] === 1'b1) begin
          measured = step - walking_step(chain);
          break;
        end
      end

      for (int step = listed[chain]; step < steps; step++) begin
        if (observed[step][chain] !== pattern_bit(chain, step - listed[chain])) begin
          stream_errors++;
          if (first_error < 0)
            first_error = step;
        end
      end

      if (measured != listed[chain] || stream_errors > 0 || position_errors[chain] > 0)
        failures++;
      $display("CHAIN %0d listed %0d measured %0d shifts %0d stream_errors %0d first_error %0d position_errors %0d %s",
               chain, listed[chain], measured, steps, stream_errors, first_error, position_errors[chain],
               (measured == listed[chain] && stream_errors == 0 && position_errors[chain] == 0) ? "PASS" : "FAIL");
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
  endtask

  // Watchdog
  initial begin
    #1;
    #(PERIOD * (steps + 100));
    $display("SCAN FAIL: time-out");
    $fatal(1);
  end

endmodule
