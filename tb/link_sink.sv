// ============================================================================
// link_sink.sv
// Coefficient link receiver and protocol checks
// ============================================================================

module link_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] coef_data,
  input  logic        coef_valid,
  input  logic        coef_first,
  input  logic        coef_last,
  output logic        coef_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_STALL  = 3;

  // Ready control, set by the test
  int ready_mode;
  int ready_percent;
  int stall_cycles;
  int stall_stride;
  int stall_offset;
  // Edges from rst_n to the reset taking effect, at most
  int reset_edges = 3;

  // Received sets
  logic [31:0] received [$];
  logic [31:0] current [80];
  int          index;
  int          sets;
  int          words;
  int          errors;

  // Activity over a window that the test opens
  logic measure;
  int   measured_cycles;
  int   valid_cycles;
  int   idle_run;
  int   idle_longest;

  // Pending word and reset edges
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_first;
  logic        held_last;
  int          stalled;
  int          low_edges;
  int          high_edges;

  initial begin
    coef_ready      = 1'b0;
    ready_mode      = READY_HIGH;
    ready_percent   = 100;
    stall_cycles    = 0;
    stall_stride    = 8;
    stall_offset    = 0;
    index           = 0;
    sets            = 0;
    words           = 0;
    errors          = 0;
    measure         = 1'b0;
    measured_cycles = 0;
    valid_cycles    = 0;
    idle_run        = 0;
    idle_longest    = 0;
    held_valid      = 1'b0;
    held_data       = '0;
    held_first      = 1'b0;
    held_last       = 1'b0;
    stalled         = 0;
    low_edges       = 0;
    high_edges      = 1000;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: link: %s", $realtime, message);
  endtask

  // Checks and capture, one clk edge at a time
  // The clk domain's reset takes effect two to three edges after rst_n falls
  // and ends two to three edges after it rises, so coef_valid must be low from
  // the fourth edge after the fall to the second edge after the rise. Between
  // the fall and the third edge after the rise the word may be withdrawn. In
  // test_mode the pin acts at the first edge (reset_edges 1).
  always @(posedge clk) begin
    logic transfer;
    logic in_reset;
    logic settling;

    if (!rst_n) begin
      if (high_edges > 0)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 1000) begin
      high_edges++;
    end
    in_reset = (!rst_n && low_edges >= reset_edges + 1) ||
               (rst_n && low_edges >= reset_edges - 1 && high_edges <= reset_edges - 1);
    settling = !rst_n || high_edges <= reset_edges;
    transfer = coef_valid && coef_ready;

    if (enable) begin
      if ($isunknown(coef_valid))
        fail("coef_valid is unknown");
      if (coef_valid === 1'b1 && $isunknown({coef_data, coef_first, coef_last}))
        fail("unknown coef_data, coef_first or coef_last with coef_valid");
      if (in_reset && coef_valid === 1'b1)
        fail("coef_valid high while the clk domain is in reset");
      if (in_reset && index != 0)
        index = 0;
      if (!settling && held_valid && coef_valid !== 1'b1)
        fail("coef_valid fell before its word was taken");
      if (!settling && held_valid && coef_valid === 1'b1 &&
          (coef_data !== held_data || coef_first !== held_first || coef_last !== held_last))
        fail($sformatf("word changed while waiting for coef_ready (0x%08h to 0x%08h)", held_data, coef_data));

      if (transfer === 1'b1) begin
        if (coef_first === 1'b1 && index != 0) begin
          fail($sformatf("coef_first on word %0d", index));
          index = 0;
        end
        if (coef_first !== 1'b1 && index == 0)
          fail("word 0 of a set without coef_first");
        if (coef_last !== (index == 79))
          fail($sformatf("coef_last is %b on word %0d", coef_last, index));
        current[index] = coef_data;
        index++;
        words++;
        if (index == 80) begin
          for (int i = 0; i < 80; i++)
            received.push_back(current[i]);
          sets++;
          index = 0;
        end
      end

      if (measure) begin
        measured_cycles++;
        if (coef_valid === 1'b1) begin
          valid_cycles++;
          idle_run = 0;
        end else begin
          idle_run++;
          if (idle_run > idle_longest)
            idle_longest = idle_run;
        end
      end
    end

    held_valid = coef_valid === 1'b1 && coef_ready !== 1'b1;
    held_data  = coef_data;
    held_first = coef_first;
    held_last  = coef_last;

    // Ready for the next cycle
    if (transfer === 1'b1)
      stalled = 0;
    else if (coef_valid === 1'b1)
      stalled++;
    case (ready_mode)
      READY_HIGH:   coef_ready <= 1'b1;
      READY_RANDOM: coef_ready <= ($urandom % 100) < ready_percent;
      READY_LOW:    coef_ready <= 1'b0;
      default:      coef_ready <= !((index % stall_stride) == stall_offset && stalled < stall_cycles);
    endcase
  end

endmodule
