// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD   = 7.41;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_OFFSET  = 3.3;

  // Both resets are low from the start for RESET_CYCLES pclk cycles (32
  // clk cycles), and outputs are judged from JUDGE_CYCLES on. A late reset
  // is released LATE_CYCLES pclk cycles after the other.
  localparam int  RESET_CYCLES = 12;
  localparam int  JUDGE_CYCLES = 10;
  localparam int  LATE_CYCLES  = 50;
  localparam int  WAIT_LIMIT   = 100;
  localparam int  POLL_LIMIT   = 20;

  localparam logic [15:0] PSTATUS = 16'h0008;
  localparam logic [15:0] STATUS  = 16'h000C;

  // ==========================================================================
  // Block in function
  // ==========================================================================
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [31:0] coef_data;
  logic        coef_valid;
  logic        coef_first;
  logic        coef_last;
  logic [7:0]  scan_out;

  dpd_adapt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cap_data    ('0),
    .cap_valid   (1'b0),
    .cap_trigger (1'b0),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_last   (coef_last),
    .coef_ready  (1'b0),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  logic judging;
  int   changes;
  int   unknowns;

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 10)
      $display("unknown: %0.2f ns %s = %s", $realtime, name, value);
  endtask

  always @(judging, pready, pslverr, coef_valid, coef_first, coef_last, scan_out, prdata) begin
    if (judging) begin
      changes++;
      if ($isunknown(pready))     unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr))    unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(coef_valid)) unknown("coef_valid", $sformatf("%b", coef_valid));
      if ($isunknown(coef_first)) unknown("coef_first", $sformatf("%b", coef_first));
      if ($isunknown(coef_last))  unknown("coef_last", $sformatf("%b", coef_last));
      if ($isunknown(scan_out))   unknown("scan_out", $sformatf("%b", scan_out));
      if (pready === 1'b1 && $isunknown(prdata))
        unknown("prdata", $sformatf("%h", prdata));
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge of pclk, so a
  // transfer completes at the rising edge after pready is seen high.
  int reads_failed;

  task automatic apb_read(input logic [15:0] address, input string name, input logic refused,
                          output logic [31:0] data);
    int waits;
    @(negedge pclk);
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge pclk);
      waits++;
    end
    data = prdata;
    if (pready !== 1'b1) begin
      reads_failed++;
      $display("read: %s at %0.2f ns did not complete within %0d cycles", name, $realtime, WAIT_LIMIT);
    end else begin
      $display("read: %s at %0.2f ns prdata %h pslverr %b after %0d waits", name, $realtime, prdata, pslverr,
               waits);
      if ($isunknown(prdata) || $isunknown(pslverr) || pslverr !== refused) begin
        reads_failed++;
        $display("read: %s expected pslverr %b and known prdata", name, refused);
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string       order;
  logic [31:0] data;

  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    paddr        = '0;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    pwdata       = '0;
    judging      = 1'b0;
    changes      = 0;
    unknowns     = 0;
    reads_failed = 0;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order != "together" && order != "clk_late" && order != "pclk_late") begin
      $display("RESET_X FAIL: unknown order %s", order);
      $fatal(1);
    end

    repeat (JUDGE_CYCLES) @(posedge pclk);
    #1 judging = 1'b1;
    repeat (RESET_CYCLES - JUDGE_CYCLES) @(posedge pclk);

    // Releases at a quarter period, away from either clock's edge
    #(PCLK_PERIOD / 4.0);
    if (order != "clk_late")
      rst_n = 1'b1;
    if (order != "pclk_late")
      presetn = 1'b1;

    // A clk address is refused while the clk domain is still in reset
    if (order == "clk_late") begin
      repeat (LATE_CYCLES / 2) @(posedge pclk);
      apb_read(STATUS, "STATUS in clk reset", 1'b1, data);
    end
    if (order != "together") begin
      repeat (LATE_CYCLES) @(posedge pclk);
      #(PCLK_PERIOD / 4.0);
      rst_n   = 1'b1;
      presetn = 1'b1;
    end

    // PSTATUS until CLK_RESET reads 0, then STATUS
    repeat (4) @(posedge pclk);
    data = 32'd1;
    for (int poll = 0; poll < POLL_LIMIT && data[0] !== 1'b0 && reads_failed == 0; poll++)
      apb_read(PSTATUS, "PSTATUS", 1'b0, data);
    if (data[0] !== 1'b0) begin
      reads_failed++;
      $display("read: CLK_RESET still %b after %0d reads", data[0], POLL_LIMIT);
    end
    apb_read(STATUS, "STATUS", 1'b0, data);

    repeat (10) @(posedge pclk);
    $display("RESET_X order %s changes %0d unknowns %0d reads_failed %0d", order, changes, unknowns,
             reads_failed);
    if (unknowns > 0 || reads_failed > 0 || changes == 0) begin
      $display("RESET_X FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("RESET_X FAIL: time-out");
    $fatal(1);
  end

endmodule
