// ============================================================================
// dpd_adapt_tb.sv
// Self-checking testbench of the adaptation engine
// ============================================================================

module dpd_adapt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Address map and fields
  // ==========================================================================

  localparam logic [15:0] INFO          = 16'h0000;
  localparam logic [15:0] COMMAND       = 16'h0004;
  localparam logic [15:0] PSTATUS       = 16'h0008;
  localparam logic [15:0] STATUS        = 16'h000C;
  localparam logic [15:0] BIST_FAIL     = 16'h0010;
  localparam logic [15:0] UPDATE_CYCLES = 16'h0014;
  localparam logic [15:0] SETS_SENT     = 16'h0018;
  localparam logic [15:0] SHADOW_SET    = 16'h0400;
  localparam logic [15:0] ACTIVE_SET    = 16'h0600;
  localparam logic [15:0] CAPTURES      = 16'h4000;
  localparam logic [15:0] COMBINED      = 16'h8000;
  localparam logic [15:0] EQUATIONS     = 16'hA000;
  localparam logic [15:0] COMBINER_FIT  = 16'hB000;

  // Commands
  localparam logic [31:0] ARM    = 32'h01;
  localparam logic [31:0] DISARM = 32'h02;
  localparam logic [31:0] UPDATE = 32'h04;
  localparam logic [31:0] COMMIT = 32'h08;
  localparam logic [31:0] BIST   = 32'h10;

  // PSTATUS bits
  localparam int CLK_RESET       = 0;
  localparam int COEF_STALE      = 1;
  localparam int PSTATUS_PENDING = 2;

  // STATUS bits
  localparam int ARMED          = 0;
  localparam int CAPTURING      = 1;
  localparam int CAPTURE_VALID  = 2;
  localparam int UPDATE_BUSY    = 3;
  localparam int UPDATE_DONE    = 4;
  localparam int COMMIT_PENDING = 5;
  localparam int STREAMING      = 6;
  localparam int ACTIVE_BANK    = 7;
  localparam int BIST_BUSY      = 8;
  localparam int BIST_DONE      = 9;
  localparam int CONTENTS_LOST  = 10;

  // ==========================================================================
  // Bounds that the bench holds the design to
  // ==========================================================================

  // Wait states of a clk-domain access while CLK_RESET is 1
  localparam int RESET_WAITS    = 2;
  // Update cycles beyond passes x 256 (fill, combiner gap and drain)
  localparam int FILL_LIMIT     = 64;
  // March C- twice (solid and checkerboard) on three groups of macros
  localparam int MARCH_CYCLES   = 3 * 2 * 10 * 256;
  localparam int BIST_LIMIT     = 17000;
  // Power workload window and the longest link pause inside it
  localparam int VIRUS_LIMIT    = 5000;
  localparam int IDLE_LIMIT     = 100;

  localparam logic [63:0] SENTINEL = 64'hDEAD_0BAD_F00D_CAFE;

  // Ready modes of the link receiver
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_STALL  = 3;

  // Samples whose 17 streams are read back after a capture
  int check_points [6] = '{0, 1, 2, 128, 254, 255};

  // Coefficient banks as the bench tracks them, and the sets it expects
  int bank_set [2];
  int active_bank  = 0;
  int expected_sets [$];
  int checked_sets = 0;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real  clk_period_ns;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.41;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts 3.3 ns late, so that no edge of it meets one of clk at time zero
  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  logic [543:0] cap_data    = '0;
  logic         cap_valid   = 1'b0;
  logic         cap_trigger = 1'b0;
  logic [31:0]  coef_data;
  logic         coef_valid;
  logic         coef_first;
  logic         coef_last;
  logic         coef_ready;
  logic [15:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;
  logic         test_mode   = 1'b0;
  logic         monitors_on = 1'b0;

  // Edges from a reset pin to the reset taking effect, at most
  int           reset_edges = 3;

  dpd_adapt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_trigger (cap_trigger),
    .coef_data   (coef_data),
    .coef_valid  (coef_valid),
    .coef_first  (coef_first),
    .coef_last   (coef_last),
    .coef_ready  (coef_ready),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  apb_master master (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  link_sink sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (monitors_on),
    .coef_data  (coef_data),
    .coef_valid (coef_valid),
    .coef_first (coef_first),
    .coef_last  (coef_last),
    .coef_ready (coef_ready)
  );

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int    errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // test_mode is a static pin (interface, section 1), and the flow
  // constraints leave its path through the scan output gates untimed on that
  // ground. Every run checks that it does not change once the run has begun;
  // +bad_static_pin toggles it once, 5 us in, to see the check fail.
  always @(test_mode)
    if ($time > 0)
      fail("test_mode changed during the run, but it is a static pin");

  initial
    if ($test$plusargs("bad_static_pin")) begin
      #5000;
      test_mode = ~test_mode;
    end

  task automatic finish_run();
    int total;
    check_sets();
    total = errors + sink.errors + master.errors;
    $display("run %s: %0d transfers, %0d sets, %0.1f us", test_name, master.transfers, sink.sets,
             $realtime / 1000.0);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    #6000000;
    fail("watchdog: the run did not end within 6 ms");
    finish_run();
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // pready during a pclk reset
  // The reset takes effect two to three edges after presetn falls and ends two
  // to three edges after it rises, so pready must be low from the fourth edge
  // after the fall to the second edge after the rise. In test_mode the pin acts
  // at the first edge, so pready is low from the second edge after the fall.
  int presetn_low_edges  = 0;
  int presetn_high_edges = 1000;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (presetn_high_edges > 0)
        presetn_low_edges = 0;
      presetn_low_edges++;
      presetn_high_edges = 0;
    end else if (presetn_high_edges < 1000) begin
      presetn_high_edges++;
    end
    if (monitors_on) begin
      if ($isunknown(pready))
        fail("pready is unknown");
      if (pready === 1'b1 && ((!presetn && presetn_low_edges >= reset_edges + 1) ||
                              (presetn && presetn_low_edges >= reset_edges - 1 &&
                               presetn_high_edges <= reset_edges - 1)))
        fail("pready high while the pclk domain is in reset");
      if (psel && penable && pready === 1'b1 && $isunknown(pslverr))
        fail("pslverr is unknown");
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  logic [543:0] capture_data [256];
  logic [63:0]  entry_data   [476];
  logic [63:0]  model_data   [476];
  logic         entry_bad    [476];
  int           source_i     [10][256];
  int           source_q     [10][256];
  string        case_name;

  function automatic int to_operand(input logic [15:0] sample);
    int value;
    value = int'($signed(sample));
    value = (value + 8) >>> 4;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic int round_shift(input longint value, input int shift);
    longint rounded;
    rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    return int'(rounded);
  endfunction

  // Sum of conj(a) b over the 256 samples, rounded by two bits
  function automatic logic [63:0] accumulate(input int a, input int b);
    longint sum_i;
    longint sum_q;
    int     entry_i;
    int     entry_q;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < 256; n++) begin
      sum_i += longint'(source_i[a][n]) * source_i[b][n] + longint'(source_q[a][n]) * source_q[b][n];
      sum_q += longint'(source_i[a][n]) * source_q[b][n] - longint'(source_q[a][n]) * source_i[b][n];
    end
    entry_i = round_shift(sum_i, 2);
    entry_q = round_shift(sum_q, 2);
    return {entry_q, entry_i};
  endfunction

  task automatic compute_model();
    int term_i [3][256];
    int term_q [3][256];
    int xi;
    int xq;
    int p2;
    int m2;
    int s2;
    int m4;
    int e;

    // Module fits
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 256; n++) begin
        xi = to_operand(capture_data[n][64 * m +: 16]);
        xq = to_operand(capture_data[n][64 * m + 16 +: 16]);
        p2 = xi * xi + xq * xq;
        m2 = round_shift(p2, 8);
        s2 = round_shift(p2, 12);
        m4 = round_shift(longint'(s2) * m2, 11);
        term_i[0][n] = xi;
        term_q[0][n] = xq;
        term_i[1][n] = round_shift(longint'(xi) * m2, 15);
        term_q[1][n] = round_shift(longint'(xq) * m2, 15);
        term_i[2][n] = round_shift(longint'(xi) * m4, 15);
        term_q[2][n] = round_shift(longint'(xq) * m4, 15);
        source_i[9][n] = to_operand(capture_data[n][64 * m + 32 +: 16]);
        source_q[9][n] = to_operand(capture_data[n][64 * m + 48 +: 16]);
      end
      for (int j = 0; j < 9; j++) begin
        for (int n = 0; n < 256; n++) begin
          source_i[j][n] = (n >= j / 3) ? term_i[j % 3][n - j / 3] : 0;
          source_q[j][n] = (n >= j / 3) ? term_q[j % 3][n - j / 3] : 0;
        end
      end
      e = 54 * m;
      for (int i = 0; i < 9; i++) begin
        for (int j = i; j < 9; j++) begin
          model_data[e] = accumulate(i, j);
          e++;
        end
      end
      for (int i = 0; i < 9; i++) begin
        model_data[e] = accumulate(i, 9);
        e++;
      end
    end

    // Combiner fit
    for (int n = 0; n < 256; n++) begin
      for (int m = 0; m < 8; m++) begin
        source_i[m][n] = to_operand(capture_data[n][64 * m + 32 +: 16]);
        source_q[m][n] = to_operand(capture_data[n][64 * m + 48 +: 16]);
      end
      source_i[8][n] = to_operand(capture_data[n][512 +: 16]);
      source_q[8][n] = to_operand(capture_data[n][528 +: 16]);
    end
    e = 432;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        model_data[e] = accumulate(i, j);
        e++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      model_data[e] = accumulate(i, 8);
      e++;
    end
  endtask

  // ==========================================================================
  // Test data
  // ==========================================================================

  // Case of the reference model
  // The entries of the case are also recomputed here from its capture, so that
  // the case and the arithmetic of the specification are held to each other.
  task automatic load_case(input string name);
    logic [575:0] filler;
    int           differences;
    filler      = {9{SENTINEL}};
    differences = 0;
    case_name   = name;
    for (int n = 0; n < 256; n++)
      capture_data[n] = filler[543:0];
    for (int e = 0; e < 476; e++)
      entry_data[e] = SENTINEL;
    $readmemh({"tests/cases/", name, "/capture.hex"}, capture_data);
    $readmemh({"tests/cases/", name, "/entries.hex"}, entry_data);
    if (capture_data[0] === filler[543:0] || capture_data[255] === filler[543:0] ||
        $isunknown(capture_data[0]) || $isunknown(capture_data[255])) begin
      fail($sformatf("case %s: capture.hex is missing or short", name));
      return;
    end
    if (entry_data[0] === SENTINEL || entry_data[475] === SENTINEL ||
        $isunknown(entry_data[0]) || $isunknown(entry_data[475])) begin
      fail($sformatf("case %s: entries.hex is missing or short", name));
      return;
    end
    compute_model();
    for (int e = 0; e < 476; e++) begin
      if (model_data[e] !== entry_data[e]) begin
        differences++;
        if (differences <= 4)
          $display("  case %s entry %0d: file %016h, arithmetic %016h", name, e, entry_data[e], model_data[e]);
      end
    end
    if (differences > 0)
      fail($sformatf("case %s: %0d entries of entries.hex differ from the specified arithmetic", name,
                     differences));
  endtask

  // Cases are loaded by one process, so that the arithmetic above is built once
  string load_name;
  logic  load_pending = 1'b0;

  initial begin
    forever begin
      wait (load_pending);
      load_case(load_name);
      load_pending = 1'b0;
    end
  end

  task automatic load(input string name);
    load_name    = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  function automatic logic [31:0] mix(input logic [31:0] seed, input int n, input int w);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 ^ 32'(n) * 32'h85EBCA6B ^ 32'(w) * 32'hC2B2AE35;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Capture of the bench's own, for runs that check no entries
  task automatic make_capture(input int seed);
    for (int n = 0; n < 256; n++)
      for (int w = 0; w < 17; w++)
        capture_data[n][32 * w +: 32] = mix(32'(seed), n, w);
  endtask

  function automatic logic [543:0] junk_word();
    logic [543:0] word;
    for (int w = 0; w < 17; w++)
      word[32 * w +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Coefficient word i of test set id
  function automatic logic [31:0] set_word(input int id, input int i);
    logic [15:0] low;
    low = 16'(id * 40503 + i * 7919);
    return {8'(id), 8'(i), low};
  endfunction

  // ==========================================================================
  // Capture driver
  // ==========================================================================

  realtime trigger_time   = 0.0;
  logic    capture_stop   = 1'b0;
  logic    capture_active = 1'b0;
  int      capture_driven = 0;

  // Drives lead cycles of unrelated samples, the trigger, the 256 samples of
  // capture_data with cap_valid high in percent of the cycles, and tail more
  // cycles. A second trigger 40 cycles in must be ignored.
  task automatic drive_capture(input int lead, input int percent, input logic trigger_in_gap, input int tail);
    int n;
    int cycle;
    n              = 0;
    cycle          = 0;
    capture_stop   = 1'b0;
    capture_active = 1'b1;
    capture_driven = 0;
    repeat (lead) begin
      @(posedge clk);
      cap_valid   <= chance(percent);
      cap_data    <= junk_word();
      cap_trigger <= 1'b0;
    end
    @(posedge clk);
    trigger_time = $realtime;
    cap_trigger <= 1'b1;
    if (trigger_in_gap) begin
      cap_valid <= 1'b0;
      cap_data  <= junk_word();
    end else begin
      cap_valid <= 1'b1;
      cap_data  <= capture_data[0];
      n = 1;
    end
    capture_driven = n;
    while (n < 256 && !capture_stop) begin
      @(posedge clk);
      cycle++;
      cap_trigger <= (cycle == 40);
      if (chance(percent)) begin
        cap_valid <= 1'b1;
        cap_data  <= capture_data[n];
        n++;
      end else begin
        cap_valid <= 1'b0;
        cap_data  <= junk_word();
      end
      capture_driven = n;
    end
    repeat (tail) begin
      @(posedge clk);
      cap_trigger <= 1'b0;
      cap_valid   <= chance(percent);
      cap_data    <= junk_word();
    end
    @(posedge clk);
    cap_valid      <= 1'b0;
    cap_trigger    <= 1'b0;
    cap_data       <= '0;
    capture_active = 1'b0;
  endtask

  // Unrelated samples, with trigger pulses if asked
  task automatic drive_junk(input int cycles, input logic with_trigger);
    repeat (cycles) begin
      @(posedge clk);
      cap_valid   <= 1'b1;
      cap_data    <= junk_word();
      cap_trigger <= with_trigger && chance(25);
    end
    @(posedge clk);
    cap_valid   <= 1'b0;
    cap_trigger <= 1'b0;
    cap_data    <= '0;
  endtask

  // Samples that count, with cap_valid and cap_trigger high in every cycle
  int   pin_count  = 0;
  logic count_stop = 1'b0;

  function automatic logic [15:0] count_tag(input int w);
    return {8'hC5, 8'(w)};
  endfunction

  function automatic logic [543:0] count_word(input int count);
    logic [543:0] word;
    for (int w = 0; w < 17; w++)
      word[32 * w +: 32] = {count_tag(w), 16'(count)};
    return word;
  endfunction

  task automatic drive_count();
    capture_active = 1'b1;
    count_stop     = 1'b0;
    pin_count      = 0;
    while (!count_stop) begin
      @(posedge clk);
      pin_count++;
      cap_valid   <= 1'b1;
      cap_trigger <= 1'b1;
      cap_data    <= count_word(pin_count);
    end
    @(posedge clk);
    cap_valid      <= 1'b0;
    cap_trigger    <= 1'b0;
    cap_data       <= '0;
    capture_active = 1'b0;
  endtask

  // ==========================================================================
  // APB access
  // ==========================================================================

  localparam int EXPECT_OK      = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_ANY     = 2;
  localparam int EXPECT_ABORT   = 3;

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic error;
    master.transfer(1'b0, address, '0, EXPECT_OK, '0, '0, "", data, error);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    master.transfer(1'b1, address, data, EXPECT_OK, '0, '0, "", rdata, error);
  endtask

  task automatic read_refused(input logic [15:0] address, input string reason);
    logic [31:0] rdata;
    logic        error;
    master.transfer(1'b0, address, '0, EXPECT_REFUSED, '0, '0, reason, rdata, error);
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data, input string reason);
    logic [31:0] rdata;
    logic        error;
    master.transfer(1'b1, address, data, EXPECT_REFUSED, '0, '0, reason, rdata, error);
  endtask

  task automatic command(input logic [31:0] value, input logic accept, input string reason);
    logic [31:0] rdata;
    logic        error;
    master.transfer(1'b1, COMMAND, value, accept ? EXPECT_OK : EXPECT_REFUSED, '0, '0, reason, rdata, error);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] rdata;
    logic        error;
    master.transfer(1'b0, address, '0, EXPECT_OK, mask, value, what, rdata, error);
  endtask

  // Polls one bit until it has the value
  task automatic wait_bit(input logic [15:0] address, input int position, input logic value,
                          input realtime timeout_ns, input string what);
    logic [31:0] data;
    realtime     deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      read_ok(address, data);
      if (data[position] === value)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for %s", what));
        break;
      end
    end
  endtask

  // Access in the first pclk cycle after a reset pin has risen: called at once
  // after the pin rises. It must complete, refused only where that is allowed,
  // else with the expected data under the mask.
  task automatic first_access(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input logic may_refuse, input string what);
    logic [31:0] rdata;
    logic        error;
    master.relaxed_waits = 1'b1;
    master.transfer(1'b0, address, '0, may_refuse ? EXPECT_ANY : EXPECT_OK, mask, value, what, rdata, error);
    master.relaxed_waits = 1'b0;
  endtask

  // ==========================================================================
  // Engine operations
  // ==========================================================================

  int lanes           = 4;
  int module_passes   = 14;
  int combiner_passes = 11;
  int last_cycles     = 0;

  function automatic int passes(input logic [8:0] mask);
    int count;
    count = 0;
    for (int m = 0; m < 8; m++)
      if (mask[m])
        count += module_passes;
    if (mask[8])
      count += combiner_passes;
    return count;
  endfunction

  function automatic realtime cycles_ns(input int cycles);
    return cycles * clk_period_ns;
  endfunction

  task automatic startup();
    logic [31:0] data;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #300;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    #(1.7 * clk_period_ns);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    repeat (4) @(posedge pclk);
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after the start-up reset");
    read_ok(INFO, data);
    lanes = data[3:0];
    if (lanes < 3 || lanes > 5)
      fail($sformatf("INFO gives %0d lanes", lanes));
    if (data[15:8] != 8'd1 || (data & 32'hFFFF_00F0) != 0)
      fail($sformatf("INFO reads 0x%08h", data));
    if (lanes < 3)
      lanes = 3;
    module_passes   = (54 + lanes - 1) / lanes;
    combiner_passes = (44 + lanes - 1) / lanes;
    $display("%0d lanes: %0d passes per module fit, %0d for the combiner", lanes, module_passes, combiner_passes);
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after reset");
    expect_read(STATUS, '1, 32'h0, "STATUS after reset");
    expect_read(BIST_FAIL, '1, 32'h0, "BIST_FAIL after reset");
    expect_read(SETS_SENT, '1, 32'h0, "SETS_SENT after reset");
    active_bank = 0;
    bank_set[0] = -1;
    bank_set[1] = -1;
  endtask

  task automatic clear_stale();
    write_ok(PSTATUS, 32'h1 << COEF_STALE);
    expect_read(PSTATUS, 32'h1 << COEF_STALE, 32'h0, "COEF_STALE after writing 1");
  endtask

  // Arms, drives a capture and waits until it is held
  task automatic capture(input int lead, input int percent, input logic trigger_in_gap, input int tail);
    logic [31:0] data;
    realtime     deadline;
    logic        seen_capturing;
    command(ARM, 1'b1, "arm when idle");
    expect_read(STATUS, 32'h7, 32'h1, "STATUS after ARM");
    fork
      drive_capture(lead, percent, trigger_in_gap, tail);
    join_none
    seen_capturing = 1'b0;
    deadline = $realtime + cycles_ns(lead + tail + 256 * 100 / percent + 2000);
    forever begin
      read_ok(STATUS, data);
      if (data[CAPTURING] && !data[ARMED])
        seen_capturing = 1'b1;
      if (data[CAPTURING] && data[ARMED])
        fail("ARMED and CAPTURING both set");
      if (data[CAPTURE_VALID])
        break;
      if ($realtime > deadline) begin
        fail("timeout waiting for CAPTURE_VALID");
        break;
      end
    end
    if (!seen_capturing && percent < 90)
      fail("CAPTURING never seen during a capture");
    if (data[ARMED] || data[CAPTURING])
      fail($sformatf("STATUS 0x%08h with CAPTURE_VALID", data));
    wait (!capture_active);
  endtask

  // Runs an update and checks its length
  task automatic run_update(input logic [8:0] mask);
    logic [31:0] data;
    int          count;
    count = passes(mask);
    command(UPDATE | (32'(mask) << 16), 1'b1, $sformatf("update with mask 0x%03h", mask));
    if (mask != 0)
      expect_read(STATUS, 32'h18, 32'h08, "UPDATE_BUSY set and UPDATE_DONE clear after UPDATE");
    else
      expect_read(STATUS, 32'h18, 32'h10, "UPDATE_DONE at once after an empty mask");
    #(cycles_ns(count * 256) * 0.9);
    wait_bit(STATUS, UPDATE_DONE, 1'b1, cycles_ns(count * 256 / 5 + 4000), "UPDATE_DONE");
    expect_read(STATUS, 32'h08, 32'h0, "UPDATE_BUSY with UPDATE_DONE");
    read_ok(UPDATE_CYCLES, data);
    last_cycles = data;
    if (data < count * 256 || data > count * 256 + FILL_LIMIT)
      fail($sformatf("mask 0x%03h: UPDATE_CYCLES %0d, expected %0d to %0d", mask, data, count * 256,
                     count * 256 + FILL_LIMIT));
  endtask

  // Reads every entry of a fit and compares it with the case
  task automatic check_fit(input int fit);
    logic [15:0] base;
    logic [31:0] entry_i;
    logic [31:0] entry_q;
    int          count;
    int          first;
    int          bad;
    count = (fit < 8) ? 54 : 44;
    first = (fit < 8) ? 54 * fit : 432;
    base  = (fit < 8) ? EQUATIONS + 16'(512 * fit) : COMBINER_FIT;
    bad   = 0;
    for (int e = 0; e < count; e++) begin
      read_ok(base + 16'(8 * e), entry_i);
      read_ok(base + 16'(8 * e + 4), entry_q);
      entry_bad[first + e] = {entry_q, entry_i} !== entry_data[first + e];
      if (entry_bad[first + e]) begin
        bad++;
        if (bad <= 4)
          $display("  %s fit %0d entry %0d: read %08h_%08h, expected %016h", case_name, fit, e, entry_q, entry_i,
                   entry_data[first + e]);
      end
    end
    if (bad > 0)
      fail($sformatf("case %s: %0d of %0d entries of fit %0d differ", case_name, bad, count, fit));
  endtask

  // Reads all 17 streams of sample n and compares them with the capture
  task automatic check_sample(input int n);
    logic [31:0] data;
    for (int m = 0; m < 8; m++) begin
      read_ok(CAPTURES + 16'(2048 * m + 8 * n), data);
      if (data !== capture_data[n][64 * m +: 32])
        fail($sformatf("module %0d drive of sample %0d reads 0x%08h, driven 0x%08h", m, n, data,
                       capture_data[n][64 * m +: 32]));
      read_ok(CAPTURES + 16'(2048 * m + 8 * n + 4), data);
      if (data !== capture_data[n][64 * m + 32 +: 32])
        fail($sformatf("module %0d output of sample %0d reads 0x%08h, driven 0x%08h", m, n, data,
                       capture_data[n][64 * m + 32 +: 32]));
    end
    read_ok(COMBINED + 16'(4 * n), data);
    if (data !== capture_data[n][512 +: 32])
      fail($sformatf("combined output of sample %0d reads 0x%08h, driven 0x%08h", n, data, capture_data[n][512 +: 32]));
  endtask

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  task automatic write_set(input int id);
    for (int i = 0; i < 80; i++)
      write_ok(SHADOW_SET + 16'(4 * i), set_word(id, i));
    bank_set[active_bank ^ 1] = id;
  endtask

  // An accepted COMMIT makes the shadow bank active and sends it
  task automatic commit_set();
    command(COMMIT, 1'b1, "commit");
    active_bank = active_bank ^ 1;
    expected_sets.push_back(bank_set[active_bank]);
  endtask

  task automatic check_sets();
    logic [31:0] word;
    int          bad;
    if (sink.sets > expected_sets.size())
      fail($sformatf("the link sent %0d sets, %0d expected", sink.sets, expected_sets.size()));
    while (checked_sets < sink.sets && checked_sets < expected_sets.size()) begin
      bad = 0;
      if (expected_sets[checked_sets] >= 0) begin
        for (int i = 0; i < 80; i++) begin
          word = sink.received[80 * checked_sets + i];
          if (word !== set_word(expected_sets[checked_sets], i)) begin
            bad++;
            if (bad <= 3)
              $display("  set %0d word %0d: 0x%08h, expected 0x%08h", checked_sets, i, word,
                       set_word(expected_sets[checked_sets], i));
          end
        end
      end
      if (bad > 0)
        fail($sformatf("set %0d on the link differs from test set %0d in %0d words", checked_sets,
                       expected_sets[checked_sets], bad));
      checked_sets++;
    end
  endtask

  task automatic wait_sets(input realtime timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (sink.sets < expected_sets.size() && $realtime < deadline)
      @(posedge clk);
    if (sink.sets < expected_sets.size())
      fail($sformatf("the link delivered %0d sets, %0d expected", sink.sets, expected_sets.size()));
    check_sets();
  endtask

  // A reset of the clk domain abandons the set in flight
  task automatic forget_abandoned_sets();
    while (expected_sets.size() > sink.sets)
      void'(expected_sets.pop_back());
    active_bank = 0;
  endtask

  task automatic pulse_rst_n(input realtime width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input realtime width_ns);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;
  endtask

  // Pulls rst_n low for width_ns from the present time, in a stream with
  // coef_ready high, and returns the words taken at the clk edges after the
  // fall. The link sends one word a cycle until the reset takes effect.
  task automatic rst_n_in_stream(input realtime width_ns, output int taken);
    int words_before;
    words_before = sink.words;
    fork
      pulse_rst_n(width_ns);
      begin
        repeat (reset_edges + 3) @(posedge clk);
        #0.5;
        taken = sink.words - words_before;
      end
    join
  endtask

  // Reads PSTATUS with presetn falling 1 ns after the setup edge and held
  // for width_ns. Returns whether the read completed.
  task automatic presetn_in_setup(input realtime width_ns, input int expect_outcome, output logic completed);
    logic [31:0] data;
    logic        error;
    @(posedge pclk);
    #1;
    fork
      master.transfer(1'b0, PSTATUS, '0, expect_outcome, '0, '0, "PSTATUS read as presetn falls", data, error);
      begin
        @(posedge psel);
        #1;
        pulse_presetn(width_ns);
      end
    join
    completed = master.response_completed;
  endtask

  // ==========================================================================
  // test=workload: full update and readback
  // ==========================================================================

  task automatic test_workload();
    int last_first;
    int bad_module;
    int bad_combiner;
    startup();
    load("workload");
    capture(24, 75, 1'b0, 40);

    // Alignment of every stream: the trigger cycle's sample at address 0
    foreach (check_points[k])
      check_sample(check_points[k]);

    run_update(9'h1FF);
    $display("FIGURE update_cycles %0d", last_cycles);

    for (int fit = 0; fit < 9; fit++)
      check_fit(fit);

    // The passes on either side of the combiner gap
    last_first   = lanes * (module_passes - 1);
    bad_module   = 0;
    bad_combiner = 0;
    for (int e = last_first; e < 54; e++)
      bad_module += entry_bad[7 * 54 + e];
    for (int e = 0; e < lanes; e++)
      bad_combiner += entry_bad[432 + e];
    $display("passes %0d and %0d (module 7 entries %0d to 53, combiner entries 0 to %0d): %0d and %0d differences",
             8 * module_passes - 1, 8 * module_passes, last_first, lanes - 1, bad_module, bad_combiner);
  endtask

  // ==========================================================================
  // test=virus: the power workload
  // ==========================================================================

  task automatic test_virus();
    logic [31:0] data;
    realtime     window_start;
    realtime     window_end;
    int          window_cycles;
    int          busy_percent;
    logic        update_started;
    logic        update_done;
    startup();
    load("virus");

    // Both banks hold a known set before the window
    clear_stale();
    write_set(1);
    commit_set();
    wait_sets(20000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low after the first set");
    write_set(2);
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 90;
    command(ARM, 1'b1, "arm when idle");

    // Window: capture, then a combiner update, committing again as soon as
    // each set is delivered
    fork
      drive_capture(4, 100, 1'b0, 0);
    join_none
    wait (capture_driven > 0);
    window_start         = trigger_time;
    sink.measured_cycles = 0;
    sink.valid_cycles    = 0;
    sink.idle_run        = 0;
    sink.idle_longest    = 0;
    sink.measure         = 1'b1;
    update_started       = 1'b0;
    update_done          = 1'b0;
    while (!update_done) begin
      read_ok(PSTATUS, data);
      if (!data[PSTATUS_PENDING]) begin
        commit_set();
        read_ok(STATUS, data);
        if (!update_started && data[CAPTURE_VALID]) begin
          command(UPDATE | (32'h100 << 16), 1'b1, "combiner update");
          update_started = 1'b1;
        end else if (update_started && data[UPDATE_DONE]) begin
          update_done = 1'b1;
        end
      end
      if ($realtime - window_start > cycles_ns(3 * VIRUS_LIMIT)) begin
        fail("the power workload did not finish");
        break;
      end
    end
    window_end   = $realtime;
    sink.measure = 1'b0;

    window_cycles = int'((window_end - window_start) / clk_period_ns);
    busy_percent  = (sink.measured_cycles > 0) ? 100 * sink.valid_cycles / sink.measured_cycles : 0;
    $display("FIGURE virus_from_ns %0d", int'(window_start));
    $display("FIGURE virus_to_ns %0d", int'(window_end));
    $display("FIGURE virus_ns %0d", int'(window_end - window_start));
    $display("FIGURE virus_link_busy_pct %0d", busy_percent);
    $display("virus window: %0d clk cycles, %0d sets committed, longest link pause %0d cycles", window_cycles,
             expected_sets.size() - 1, sink.idle_longest);
    if (window_cycles > VIRUS_LIMIT)
      fail($sformatf("the power workload took %0d clk cycles", window_cycles));
    if (sink.idle_longest > IDLE_LIMIT)
      fail($sformatf("the link paused for %0d cycles in the power workload", sink.idle_longest));

    // Drain the last set, then check the update
    sink.ready_mode = READY_HIGH;
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 20000, "COMMIT_PENDING low after the last set");
    wait_sets(2000);
    read_ok(UPDATE_CYCLES, data);
    if (data < combiner_passes * 256 || data > combiner_passes * 256 + FILL_LIMIT)
      fail($sformatf("combiner update: UPDATE_CYCLES %0d", data));
    check_fit(8);
  endtask

  // ==========================================================================
  // test=fullscale: clipping samples, and tap history across fits
  // ==========================================================================

  task automatic test_fullscale();
    startup();
    load("fullscale");
    capture(8, 90, 1'b0, 8);
    run_update(9'h1FF);
    for (int fit = 0; fit < 9; fit++)
      check_fit(fit);

    // A subset first, over the entries of the other case, then every fit
    load("taps");
    capture(8, 90, 1'b0, 8);
    run_update(9'h1A4);
    check_fit(2);
    check_fit(5);
    check_fit(7);
    check_fit(8);
    run_update(9'h1FF);
    for (int fit = 0; fit < 9; fit++)
      check_fit(fit);
  endtask

  // ==========================================================================
  // test=bist: march test and the refusals around it
  // ==========================================================================

  // Macros in BIST_FAIL order
  string macro_names [13] = '{"cap_module0", "cap_module1", "cap_module2", "cap_module3", "cap_module4",
                              "cap_module5", "cap_module6", "cap_module7", "cap_combined", "equation_module0",
                              "equation_module1", "equation_combiner", "coefficients"};

  // BIST_FAIL that the march must end with, 0 unless a memory fault is planted
  logic [31:0] bist_expect_fail = 32'h0;

  initial
    void'($value$plusargs("bist_expect_fail=%h", bist_expect_fail));

  task automatic test_bist();
    logic [31:0] data;
    logic        error;
    realtime     start;
    int          cycles;
    int          writes;
    startup();
    make_capture(11);
    clear_stale();

    // Refused during a stream
    write_set(1);
    sink.ready_mode = READY_LOW;
    commit_set();
    expect_read(STATUS, 32'h60, 32'h60, "COMMIT_PENDING and STREAMING in a stream");
    command(BIST, 1'b0, "a set is streaming");
    read_refused(ACTIVE_SET, "a set is streaming");
    read_refused(SHADOW_SET, "a set is streaming");
    sink.ready_mode = READY_HIGH;
    wait_sets(5000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");

    // Refused while armed and while capturing
    command(ARM, 1'b1, "arm when idle");
    command(BIST, 1'b0, "armed");
    command(DISARM, 1'b1, "disarm");
    command(ARM, 1'b1, "arm when idle");
    fork
      drive_capture(0, 12, 1'b0, 0);
    join_none
    wait_bit(STATUS, CAPTURING, 1'b1, 5000, "CAPTURING");
    command(BIST, 1'b0, "capturing");
    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(4000), "CAPTURE_VALID");
    wait (!capture_active);

    // Refused during an update
    command(UPDATE | (32'h100 << 16), 1'b1, "combiner update");
    command(BIST, 1'b0, "updating");
    wait_bit(STATUS, UPDATE_DONE, 1'b1, cycles_ns(combiner_passes * 256 + 2000), "UPDATE_DONE");

    // Accepted when idle
    command(BIST, 1'b1, "idle");
    start = $realtime;
    $display("WINDOW bist_from_ns %0d", int'(start));
    expect_read(STATUS, 32'h300, 32'h100, "BIST_BUSY after BIST");

    // Every command is refused while it runs
    command(ARM, 1'b0, "BIST runs");
    command(UPDATE | (32'h1FF << 16), 1'b0, "BIST runs");
    command(COMMIT, 1'b0, "BIST runs");
    command(BIST, 1'b0, "BIST runs");
    command(DISARM, 1'b0, "BIST runs");
    command(ARM | COMMIT, 1'b0, "two commands");
    read_refused(CAPTURES, "BIST runs");
    read_refused(COMBINED + 16'h3FC, "BIST runs");
    read_refused(EQUATIONS, "BIST runs");
    read_refused(COMBINER_FIT, "BIST runs");
    read_refused(SHADOW_SET, "BIST runs");
    read_refused(ACTIVE_SET, "BIST runs");
    expect_read(INFO, 32'hFF00, 32'h0100, "INFO while BIST runs");
    read_ok(BIST_FAIL, data);

    // Shadow writes are refused while the BIST owns port A. A write is judged
    // when the STATUS read after it still shows BIST_BUSY.
    writes = 0;
    forever begin
      master.transfer(1'b1, SHADOW_SET + 16'(4 * (writes % 80)), 32'hA5A5_0000 + 32'(writes), EXPECT_ANY, '0, '0,
                      "shadow write during BIST", data, error);
      read_ok(STATUS, data);
      if (!data[BIST_BUSY])
        break;
      writes++;
      if (!error)
        fail("shadow write accepted while BIST runs");
      if ($realtime - start > cycles_ns(BIST_LIMIT + 2000)) begin
        fail("BIST_BUSY did not fall");
        break;
      end
      #(cycles_ns(300));
    end
    cycles = int'(($realtime - start) / clk_period_ns);
    $display("WINDOW bist_to_ns %0d", int'($realtime));
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles < MARCH_CYCLES - 40 || cycles > BIST_LIMIT)
      fail($sformatf("BIST took about %0d cycles, expected %0d to %0d", cycles, MARCH_CYCLES, BIST_LIMIT));
    if (writes < 20)
      fail($sformatf("only %0d shadow writes were tried during BIST", writes));

    // Result
    expect_read(STATUS, 32'h77F, 32'h600, "STATUS after BIST");
    expect_read(STATUS, 32'h80, 32'(active_bank) << ACTIVE_BANK, "ACTIVE_BANK after BIST");
    read_ok(BIST_FAIL, data);
    for (int m = 0; m < 13; m++)
      $display("BIST macro %0d %s %s", m, macro_names[m], (data[m] === 1'b0) ? "PASS" : "FAIL");
    if (data !== bist_expect_fail)
      fail($sformatf("BIST_FAIL after BIST: read 0x%08h, expected 0x%08h", data, bist_expect_fail));
    command(UPDATE | (32'h100 << 16), 1'b0, "no capture after BIST");

    // COMMIT of a rewritten set clears CONTENTS_LOST
    write_set(3);
    commit_set();
    expect_read(STATUS, 32'h1 << CONTENTS_LOST, 32'h0, "CONTENTS_LOST after COMMIT");
    wait_sets(5000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");

    // A clk reset abandons the BIST and clears its result
    command(BIST, 1'b1, "idle");
    expect_read(STATUS, 32'h300, 32'h100, "BIST_DONE cleared by the next BIST");
    #(cycles_ns(3000));
    #3.1;
    pulse_rst_n(cycles_ns(20));
    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n during BIST");
    forget_abandoned_sets();
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(STATUS, 32'h7FF, 32'h0, "STATUS after rst_n during BIST");
    expect_read(BIST_FAIL, '1, 32'h0, "BIST_FAIL after rst_n during BIST");
  endtask

  // ==========================================================================
  // test=apb: map, refusals and wait states
  // ==========================================================================

  logic [15:0] unmapped [14] = '{16'h0020, 16'h0100, 16'h03FC, 16'h0540, 16'h05FC, 16'h0740, 16'h07FC,
                                 16'h1000, 16'h3FFC, 16'h8400, 16'h9FFC, 16'hB800, 16'hC000, 16'hFFFC};
  logic [15:0] read_only [10] = '{16'h0600, 16'h073C, 16'h4000, 16'h7FFC, 16'h8000, 16'h83FC, 16'hA000,
                                  16'hAFFC, 16'hB000, 16'hB7FC};
  logic [15:0] misaligned [8] = '{16'h0001, 16'h000E, 16'h0403, 16'h0602, 16'h4001, 16'h8002, 16'hA003,
                                  16'hB001};

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] info;
    startup();
    make_capture(5);

    // Registers
    read_ok(INFO, info);
    expect_read(COMMAND, '1, 32'h0, "COMMAND reads 0");
    write_refused(16'h000A, 32'h1 << COEF_STALE, "misaligned");
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after a misaligned write");
    write_ok(PSTATUS, 32'h5);
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after writing its read-only bits");
    write_ok(PSTATUS, 32'h2);
    expect_read(PSTATUS, '1, 32'h0, "PSTATUS after clearing COEF_STALE");
    write_refused(INFO, 32'hFFFF_FFFF, "read-only register");
    expect_read(INFO, '1, info, "INFO after a write");
    write_refused(STATUS, 32'hFFFF_FFFF, "read-only register");
    write_refused(BIST_FAIL, 32'hFFFF_FFFF, "read-only register");
    write_refused(UPDATE_CYCLES, 32'hFFFF_FFFF, "read-only register");
    write_refused(SETS_SENT, 32'hFFFF_FFFF, "read-only register");
    expect_read(STATUS, '1, 32'h0, "STATUS after refused writes");
    expect_read(SETS_SENT, '1, 32'h0, "SETS_SENT after a refused write");
    expect_read(BIST_FAIL, '1, 32'h0, "BIST_FAIL after a refused write");
    read_ok(UPDATE_CYCLES, data);
    expect_read(16'h001C, '1, 32'h0, "reserved register");
    write_ok(16'h001C, 32'hFFFF_FFFF);
    expect_read(16'h001C, '1, 32'h0, "reserved register after a write");

    // Command encodings
    command(32'h0, 1'b0, "no command bit");
    command(ARM | DISARM, 1'b0, "two command bits");
    command(32'h1F, 1'b0, "five command bits");
    command(32'h20, 1'b0, "bit 5 only");
    write_refused(16'h0005, ARM, "misaligned");
    expect_read(STATUS, '1, 32'h0, "STATUS after refused commands");

    // Shadow window, every word, and a misaligned write that must change nothing
    write_set(1);
    for (int i = 0; i < 80; i++)
      expect_read(SHADOW_SET + 16'(4 * i), '1, set_word(1, i), "shadow word");
    write_refused(16'h0402, 32'h1234_5678, "misaligned");
    expect_read(SHADOW_SET, '1, set_word(1, 0), "shadow word 0 after a misaligned write");

    // Active window after a commit, and the other bank in the shadow window
    commit_set();
    wait_sets(5000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(ACTIVE_SET, '1, set_word(1, 0), "active word 0");
    expect_read(ACTIVE_SET + 16'h13C, '1, set_word(1, 79), "active word 79");
    write_set(2);
    expect_read(SHADOW_SET, '1, set_word(2, 0), "shadow word 0");
    expect_read(SHADOW_SET + 16'h13C, '1, set_word(2, 79), "shadow word 79");
    expect_read(ACTIVE_SET + 16'h13C, '1, set_word(1, 79), "active word 79 after shadow writes");

    // Capture windows, first and last words
    capture(2, 100, 1'b0, 2);
    expect_read(CAPTURES, '1, capture_data[0][31:0], "module 0 drive of sample 0");
    expect_read(CAPTURES + 16'h4, '1, capture_data[0][63:32], "module 0 output of sample 0");
    expect_read(CAPTURES + 16'h7FC, '1, capture_data[255][63:32], "module 0 output of sample 255");
    expect_read(CAPTURES + 16'h800, '1, capture_data[0][95:64], "module 1 drive of sample 0");
    expect_read(CAPTURES + 16'h3800, '1, capture_data[0][479:448], "module 7 drive of sample 0");
    expect_read(16'h7FFC, '1, capture_data[255][511:480], "module 7 output of sample 255");
    expect_read(COMBINED, '1, capture_data[0][543:512], "combined output of sample 0");
    expect_read(16'h83FC, '1, capture_data[255][543:512], "combined output of sample 255");

    // Back-to-back transfers to different clk addresses: each takes its own
    // address and command, also right after a command refused in clk, a
    // command accepted and a transfer refused in pclk
    expect_read(16'h5888, '1, capture_data[17][223:192], "module 3 drive of sample 17");
    expect_read(16'h8320, '1, capture_data[200][543:512], "combined output of sample 200");
    expect_read(STATUS, 32'h7F, 32'h04, "STATUS between capture reads");
    command(ARM | DISARM, 1'b0, "two command bits");
    expect_read(16'h7B1C, '1, capture_data[99][511:480], "module 7 output of sample 99");
    command(DISARM, 1'b1, "disarm with a capture held");
    expect_read(16'h681C, '1, capture_data[3][383:352], "module 5 output of sample 3");
    write_refused(16'h0100, 32'h0, "unmapped");
    expect_read(SETS_SENT, '1, 32'd1, "SETS_SENT after a refused write");
    expect_read(STATUS, 32'h7F, 32'h04, "STATUS after DISARM with a capture held");

    // Equation windows, whose contents are undefined before an update
    read_ok(EQUATIONS, data);
    read_ok(16'hAFFC, data);
    read_ok(COMBINER_FIT, data);
    read_ok(16'hB7FC, data);

    // Writes to read-only windows change nothing
    foreach (read_only[k])
      write_refused(read_only[k], 32'h5A5A_5A5A, "read-only window");
    expect_read(ACTIVE_SET, '1, set_word(1, 0), "active word 0 after a refused write");
    expect_read(CAPTURES, '1, capture_data[0][31:0], "capture after a refused write");
    expect_read(16'h7FFC, '1, capture_data[255][511:480], "capture after a refused write");
    expect_read(COMBINED, '1, capture_data[0][543:512], "capture after a refused write");

    // Unmapped and misaligned addresses
    foreach (unmapped[k]) begin
      read_refused(unmapped[k], "unmapped");
      write_refused(unmapped[k], 32'h0, "unmapped");
    end
    foreach (misaligned[k])
      read_refused(misaligned[k], "misaligned");
    expect_read(STATUS, 32'h7F, 32'h04, "STATUS after the map test");

    $display("FIGURE apb_wait_max %0d", master.longest_wait);
  endtask

  // ==========================================================================
  // test=link: order, framing and backpressure
  // ==========================================================================

  int stall_lengths [4] = '{1, 2, 3, 10};

  task automatic test_link();
    logic [31:0] data;
    int          words_before;
    int          sets_before;
    int          sent_before;
    realtime     start;
    startup();
    clear_stale();

    // Both banks, with the bank pointer and the set count
    write_set(1);
    commit_set();
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(STATUS, 32'hE0, 32'h80, "STATUS after the first set");
    expect_read(SETS_SENT, '1, 32'd1, "SETS_SENT after one set");
    write_set(2);
    commit_set();
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(STATUS, 32'hE0, 32'h00, "STATUS after the second set");
    expect_read(SETS_SENT, '1, 32'd2, "SETS_SENT after two sets");

    // The first shadow write after a COMMIT is refused, even with the link free
    commit_set();
    write_refused(SHADOW_SET + 16'd8, 32'hDEAD_BEEF, "first shadow write after COMMIT");
    expect_read(PSTATUS, 32'h4, 32'h4, "COMMIT_PENDING just after COMMIT");
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(SHADOW_SET + 16'd8, '1, set_word(bank_set[active_bank ^ 1], 2), "shadow word 2 after a refused write");

    // coef_ready low for 1, 2, 3 and 10 cycles at every word position
    foreach (stall_lengths[k]) begin
      for (int offset = 0; offset < 8; offset++) begin
        sink.ready_mode   = READY_STALL;
        sink.stall_cycles = stall_lengths[k];
        sink.stall_stride = 8;
        sink.stall_offset = offset;
        commit_set();
        write_refused(SHADOW_SET + 16'(4 * offset), 32'hDEAD_BEEF, "first shadow write after COMMIT");
        wait_sets(5000);
        wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
      end
    end
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 40;
    commit_set();
    wait_sets(10000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(SETS_SENT, '1, 32'(expected_sets.size()), "SETS_SENT");

    // A commit held by coef_ready low for 5 us refuses a shadow write and a
    // second commit, and sends exactly its own set
    sink.ready_mode = READY_LOW;
    sets_before     = sink.sets;
    words_before    = sink.words;
    commit_set();
    start = $realtime;
    expect_read(PSTATUS, 32'h4, 32'h4, "COMMIT_PENDING after COMMIT");
    expect_read(STATUS, 32'h60, 32'h60, "COMMIT_PENDING and STREAMING after COMMIT");
    write_refused(SHADOW_SET + 16'd20, 32'hDEAD_BEEF, "commit pending");
    command(COMMIT, 1'b0, "commit pending");
    read_refused(SHADOW_SET, "streaming");
    read_refused(ACTIVE_SET, "streaming");
    read_ok(SETS_SENT, data);
    sent_before = data;
    #(5000 - ($realtime - start));
    if (coef_valid !== 1'b1)
      fail("coef_valid low while the link waits for coef_ready");
    expect_read(PSTATUS, 32'h4, 32'h4, "COMMIT_PENDING after 5 us");
    if (sink.words != words_before)
      fail("a word was taken while coef_ready was low");

    // COMMIT_PENDING stays high until word 79 is taken
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 25;
    forever begin
      read_ok(PSTATUS, data);
      if (!data[PSTATUS_PENDING] && sink.sets == sets_before)
        fail($sformatf("COMMIT_PENDING low before word 79 was taken (word %0d)", sink.index));
      if (!data[PSTATUS_PENDING] || $realtime - start > 20000)
        break;
    end
    wait_sets(5000);
    #2000;
    if (sink.sets != sets_before + 1 || sink.words != words_before + 80)
      fail($sformatf("%0d words after the held commit, 80 expected", sink.words - words_before));
    expect_read(SETS_SENT, '1, sent_before + 1, "SETS_SENT after the held commit");
    expect_read(SHADOW_SET + 16'd20, '1, set_word(bank_set[active_bank ^ 1], 5), "shadow word 5 after a refused write");

    // SETS_SENT past 64 and 128, with the two banks sent in turn
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 90;
    while (expected_sets.size() < 130) begin
      commit_set();
      wait_sets(5000);
      wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
      if (expected_sets.size() == 63 || expected_sets.size() == 64 || expected_sets.size() == 65)
        expect_read(SETS_SENT, '1, 32'(expected_sets.size()), "SETS_SENT near 64");
    end
    expect_read(SETS_SENT, '1, 32'd130, "SETS_SENT after 130 sets");
  endtask

  // ==========================================================================
  // test=reset_clk: rst_n alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_clk();
    logic [31:0] data;
    logic        error;
    int          taken;
    int          words_after;
    int          words_before;
    int          sets_before;
    realtime     rise_time;
    startup();
    load("workload");

    // During a capture
    command(ARM, 1'b1, "arm when idle");
    fork
      drive_capture(0, 30, 1'b0, 0);
    join_none
    wait (capture_driven >= 60);
    #2.3;
    pulse_rst_n(cycles_ns(20));
    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n in a capture");
    capture_stop = 1'b1;
    wait (!capture_active);
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after rst_n");
    expect_read(STATUS, 32'h7, 32'h0, "capture state after rst_n");
    command(UPDATE | (32'h1FF << 16), 1'b0, "no capture after rst_n");

    // During an update: the fits written so far remain
    capture(8, 80, 1'b0, 8);
    command(UPDATE | (32'h1FF << 16), 1'b1, "full update");
    #(cycles_ns((module_passes + 1) * 256 + 200));
    #1.7;
    pulse_rst_n(cycles_ns(20));
    first_access(EQUATIONS, '1, entry_data[0][31:0], 1'b1, "equation read after rst_n in an update");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(STATUS, 32'h1C, 32'h0, "update state after rst_n");
    check_fit(0);
    command(UPDATE | (32'h1FF << 16), 1'b0, "no capture after rst_n");

    // During an APB transfer to a clk address, then accesses while in reset
    fork
      begin
        master.transfer(1'b0, EQUATIONS + 16'd44, '0, EXPECT_ANY, '1, entry_data[5][63:32], "equation read across rst_n",
                        data, error);
      end
      begin
        repeat (4) @(posedge pclk);
        #1;
        rst_n = 1'b0;
      end
    join
    wait_bit(PSTATUS, CLK_RESET, 1'b1, 1000, "CLK_RESET high while rst_n is low");
    read_refused(STATUS, "clk domain in reset");
    if (master.response_waits > RESET_WAITS)
      fail($sformatf("STATUS read in reset took %0d wait states", master.response_waits));
    read_refused(EQUATIONS, "clk domain in reset");
    if (master.response_waits > RESET_WAITS)
      fail($sformatf("equation read in reset took %0d wait states", master.response_waits));
    command(ARM, 1'b0, "clk domain in reset");
    write_refused(SHADOW_SET, 32'h0, "clk domain in reset");
    write_ok(PSTATUS, 32'h1 << COEF_STALE);
    #200;
    #3.9;
    rst_n = 1'b1;
    first_access(SETS_SENT, '1, 32'h0, 1'b1, "SETS_SENT after rst_n");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(PSTATUS, '1, 32'h2, "COEF_STALE cleared during rst_n: the reset wins");

    // During a stream at word 40, then the bank roles and a full set
    clear_stale();
    write_set(11);
    sink.ready_mode = READY_HIGH;
    commit_set();
    wait (sink.index == 40);
    #1.1;
    rst_n_in_stream(cycles_ns(20), taken);
    $display("rst_n in a stream: %0d words taken after the fall", taken);
    if (taken < 2 || taken > 3)
      fail($sformatf("%0d words taken after rst_n fell in a stream, 2 or 3 expected", taken));
    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n in a stream");
    forget_abandoned_sets();
    words_after = sink.words;
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after rst_n in a stream");
    command(COMMIT, 1'b0, "COEF_STALE after rst_n");
    expect_read(STATUS, '1, 32'h0, "STATUS after rst_n in a stream");
    if (sink.words != words_after || sink.index != 0)
      fail("the link sent words after rst_n");
    clear_stale();
    write_set(12);
    commit_set();
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(SETS_SENT, '1, 32'd1, "SETS_SENT after the set that follows rst_n");

    // During a COMMIT transfer, held 20 cycles and then short pulses just
    // after a pclk edge: the commit runs at most once and never after the reset
    for (int offset = 0; offset < 9; offset++) begin
      wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
      clear_stale();
      write_set(20 + offset);
      sets_before  = sink.sets;
      words_before = sink.words;
      fork
        begin
          master.transfer(1'b1, COMMAND, COMMIT, EXPECT_ANY, '0, '0, "COMMIT across rst_n", data, error);
        end
        begin
          repeat (offset + 1) @(posedge pclk);
          #1;
          pulse_rst_n(offset == 0 ? cycles_ns(20) : 30.0);
          rise_time = $realtime;
        end
      join
      if ($realtime == rise_time)
        first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n in a COMMIT");
      repeat (4) @(posedge clk);
      forget_abandoned_sets();
      words_after = sink.words;
      $display("rst_n %0d pclk edges into a COMMIT: %s, %0d words sent before the reset", offset + 1,
               error ? "refused" : "accepted", words_after - words_before);
      #2000;
      if (sink.words != words_after)
        fail($sformatf("COMMIT replayed after rst_n (pulse %0d)", offset));
      if (sink.sets > sets_before + 1)
        fail($sformatf("COMMIT across rst_n sent %0d sets", sink.sets - sets_before));
      expect_read(PSTATUS, 32'h3, 32'h2, "PSTATUS after a short rst_n");
      read_ok(SETS_SENT, data);
      if (data > 1)
        fail($sformatf("SETS_SENT %0d after a COMMIT across rst_n", data));
      command(COMMIT, 1'b0, "COEF_STALE after rst_n");
    end

    // Pulses of 0.6 cycles, each over one clk edge, one cycle apart across a
    // COMMIT transfer and past its completion (at most 11 pclk cycles, or 30
    // clk edges, after the setup edge). A pulse this short may be missed.
    // Where it took effect, no word follows the reset and no set is counted,
    // and where it was missed, the commit runs whole.
    for (int offset = 0; offset < 36; offset++) begin
      wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
      clear_stale();
      write_set(60 + offset);
      sets_before = sink.sets;
      fork
        begin
          master.transfer(1'b1, COMMAND, COMMIT, EXPECT_ANY, '0, '0, "COMMIT across a short rst_n", data, error);
        end
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          #(0.7 * clk_period_ns);
          pulse_rst_n(0.6 * clk_period_ns);
        end
      join
      repeat (4) @(posedge clk);
      words_after = sink.words;
      #2000;
      wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
      read_ok(PSTATUS, data);
      if (data[COEF_STALE]) begin
        // The forward path drops the partial set at the next coef_first
        sink.index = 0;
        forget_abandoned_sets();
        if (sink.words != words_after)
          fail($sformatf("%0d words sent after a short rst_n (edge %0d of a COMMIT)", sink.words - words_after,
                         offset + 1));
        expect_read(SETS_SENT, '1, 32'h0, "SETS_SENT after a short rst_n");
        expect_read(STATUS, 32'hE0, 32'h0, "STATUS after a short rst_n");
        command(COMMIT, 1'b0, "COEF_STALE after rst_n");
      end else begin
        $display("rst_n of 0.6 cycles at edge %0d of a COMMIT was missed", offset + 1);
        if (!error) begin
          active_bank = active_bank ^ 1;
          expected_sets.push_back(bank_set[active_bank]);
        end
        wait_sets(2000);
      end
      if (sink.sets > sets_before + 1)
        fail($sformatf("COMMIT across a short rst_n sent %0d sets", sink.sets - sets_before));
    end

    // Normal operation afterwards
    clear_stale();
    write_set(40);
    commit_set();
    wait_sets(2000);
  endtask

  // ==========================================================================
  // test=reset_pclk: presetn alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_pclk();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] info;
    logic        error;
    logic        completed;
    int          sets_before;
    int          sent_before;
    int          entry;
    startup();
    load("workload");
    read_ok(INFO, info);

    // presetn falling just after the setup edge of a read: the reset takes
    // effect two to three cycles later, so the read completes first
    clear_stale();
    presetn_in_setup(70.0, EXPECT_OK, completed);
    first_access(PSTATUS, 32'h2, 32'h2, 1'b0, "COEF_STALE after presetn in a read");

    capture(8, 80, 1'b0, 8);

    // During an APB transfer to a clk address
    read_ok(STATUS, status_before);
    fork
      begin
        master.transfer(1'b0, EQUATIONS, '0, EXPECT_ABORT, '0, '0, "read across presetn", data, error);
      end
      begin
        repeat (3) @(posedge pclk);
        #1;
        pulse_presetn(240);
      end
    join
    first_access(STATUS, '1, status_before, 1'b1, "STATUS after presetn in a transfer");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after presetn");
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after presetn");
    expect_read(STATUS, '1, status_before, "STATUS after presetn: the clk side carries on");

    // During an update
    command(UPDATE | (32'h003 << 16), 1'b1, "update of modules 0 and 1");
    #(cycles_ns(module_passes * 256 + 300));
    #7.3;
    pulse_presetn(240);
    first_access(INFO, '1, info, 1'b0, "INFO after presetn in an update");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after presetn");
    wait_bit(STATUS, UPDATE_DONE, 1'b1, cycles_ns(2 * module_passes * 256), "UPDATE_DONE after presetn");
    read_ok(UPDATE_CYCLES, data);
    if (data < 2 * module_passes * 256 || data > 2 * module_passes * 256 + FILL_LIMIT)
      fail($sformatf("UPDATE_CYCLES %0d after presetn", data));
    check_fit(0);
    check_fit(1);

    // Reads cut by presetn at sixteen points of their first two cycles: the
    // answer of an abandoned read never reaches a later transfer
    for (int k = 0; k < 16; k++) begin
      #1;
      fork
        master.transfer(1'b0, EQUATIONS + 16'(8 * k), '0, EXPECT_ABORT, '1, entry_data[k][31:0],
                        "equation read across presetn", data, error);
        begin
          @(posedge pclk);
          #(1.0 + 2.5 * k);
          pulse_presetn(60);
        end
      join
      if (presetn !== 1'b1)
        wait (presetn);
      first_access(EQUATIONS + 16'(512 + 8 * k), '1, entry_data[54 + k][31:0], 1'b1, "equation read after presetn");
      wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after presetn");
      expect_read(EQUATIONS + 16'(512 + 8 * k + 4), '1, entry_data[54 + k][63:32], "equation read after presetn");
    end

    // Two pulses of three cycles, the second 0 to 23 half cycles after the
    // first ends, with a read issued between them: every read that completes
    // returns its own word, and the first read after the second pulse is served
    for (int step = 0; step < 24; step++) begin
      entry = 54 + (step % 16);
      @(posedge pclk);
      #1;
      fork
        begin
          pulse_presetn(60.0);
          master.transfer(1'b0, EQUATIONS + 16'(512 + 8 * (step % 16)), '0, EXPECT_ABORT, '1,
                          entry_data[entry][31:0], "equation read between presetn pulses", data, error);
        end
        begin
          #(60.0 + 10.0 * step);
          pulse_presetn(60.0);
        end
      join
      if (presetn !== 1'b1)
        wait (presetn);
      first_access(EQUATIONS + 16'(8 * step + 4), '1, entry_data[step][63:32], 1'b0,
                   "equation read after two presetn pulses");
      expect_read(PSTATUS, 32'h2, 32'h2, "COEF_STALE after two presetn pulses");
      expect_read(EQUATIONS + 16'(8 * step), '1, entry_data[step][31:0], "equation read after two presetn pulses");
    end

    // During a stream: the set continues and COMMIT_PENDING still reads 1
    clear_stale();
    write_set(5);
    read_ok(SETS_SENT, data);
    sent_before        = data;
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 30;
    commit_set();
    wait (sink.index >= 20);
    sink.ready_mode = READY_LOW;
    #3.7;
    pulse_presetn(240);
    first_access(PSTATUS, 32'h4, 32'h4, 1'b0, "COMMIT_PENDING after presetn in a stream");
    repeat (4) expect_read(PSTATUS, 32'h4, 32'h4, "COMMIT_PENDING after presetn in a stream");
    write_refused(SHADOW_SET + 16'd28, 32'h0, "commit pending after presetn");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after presetn");
    expect_read(STATUS, 32'h60, 32'h60, "STATUS in a stream after presetn");
    sink.ready_mode = READY_HIGH;
    wait_sets(5000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low after the set");
    expect_read(SETS_SENT, '1, sent_before + 1, "SETS_SENT after a stream across presetn");

    // Short pulses just after a pclk edge with a COMMIT in flight: it runs at
    // most once, and whole. A pulse of 1.5 cycles may be missed, and one of
    // three cycles always sets COEF_STALE.
    for (int offset = 1; offset < 9; offset++) begin
      clear_stale();
      write_set(50 + offset);
      read_ok(SETS_SENT, data);
      sent_before = data;
      sets_before = sink.sets;
      fork
        begin
          master.transfer(1'b1, COMMAND, COMMIT, EXPECT_ABORT, '0, '0, "COMMIT across presetn", data, error);
        end
        begin
          repeat (offset) @(posedge pclk);
          #1;
          pulse_presetn(offset % 2 == 1 ? 30.0 : 60.0);
        end
      join
      if (presetn !== 1'b1)
        wait (presetn);
      if (offset % 2 == 1)
        first_access(PSTATUS, '0, '0, 1'b0, "PSTATUS after a 1.5-cycle presetn");
      else
        first_access(PSTATUS, 32'h2, 32'h2, 1'b0, "COEF_STALE after a 3-cycle presetn");
      #3000;
      wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low after presetn");
      read_ok(STATUS, data);
      if (data[ACTIVE_BANK] != active_bank) begin
        active_bank = data[ACTIVE_BANK];
        expected_sets.push_back(bank_set[active_bank]);
      end
      wait_sets(2000);
      $display("presetn %0d pclk edges into a COMMIT: %0d sets sent", offset, sink.sets - sets_before);
      if (sink.sets > sets_before + 1)
        fail($sformatf("COMMIT across presetn sent %0d sets", sink.sets - sets_before));
      expect_read(SETS_SENT, '1, sent_before + 32'(sink.sets - sets_before), "SETS_SENT after a short presetn");
      expect_read(PSTATUS, 32'h4, 32'h0, "COMMIT_PENDING after a short presetn");
    end
  endtask

  // ==========================================================================
  // test=collide: requests that meet
  // ==========================================================================

  task automatic test_collide();
    logic [31:0] data;
    int          count_at_arm;
    int          count_armed;
    int          first_count;
    startup();
    load("workload");

    // A trigger before ARM is ignored
    drive_junk(60, 1'b1);
    expect_read(STATUS, 32'h7, 32'h0, "trigger without ARM");

    // While armed
    command(ARM, 1'b1, "arm when idle");
    command(ARM, 1'b1, "arm again while armed");
    read_refused(CAPTURES, "armed");
    read_refused(COMBINED, "armed");
    command(UPDATE | (32'h001 << 16), 1'b0, "armed");
    command(BIST, 1'b0, "armed");

    // While capturing, with the trigger in a gap and sparse samples
    fork
      drive_capture(5, 33, 1'b1, 20);
    join_none
    wait_bit(STATUS, CAPTURING, 1'b1, 5000, "CAPTURING");
    read_refused(CAPTURES + 16'h3808, "capturing");
    command(UPDATE | (32'h001 << 16), 1'b0, "capturing");
    command(ARM, 1'b0, "capturing");
    command(BIST, 1'b0, "capturing");
    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID");
    wait (!capture_active);
    check_sample(0);
    check_sample(1);
    check_sample(255);

    // DISARM keeps a complete capture, which an update then uses
    command(DISARM, 1'b1, "disarm with a capture held");
    expect_read(STATUS, 32'h7, 32'h4, "CAPTURE_VALID after DISARM");
    command(UPDATE | (32'h001 << 16), 1'b1, "update after DISARM");

    // During the update: arming, triggers, reads of the owner's memories
    command(ARM, 1'b0, "updating");
    drive_junk(80, 1'b1);
    read_refused(CAPTURES, "updating");
    read_refused(EQUATIONS, "updating");
    read_refused(COMBINER_FIT + 16'h4, "updating");
    command(UPDATE | (32'h001 << 16), 1'b0, "updating");
    command(BIST, 1'b0, "updating");
    clear_stale();
    write_set(3);
    commit_set();
    wait_bit(STATUS, UPDATE_DONE, 1'b1, cycles_ns(module_passes * 256 + 2000), "UPDATE_DONE");
    expect_read(STATUS, 32'h7, 32'h4, "capture state after the update");
    check_fit(0);
    check_sample(0);
    wait_sets(2000);

    // ARM clears the capture, so DISARM then UPDATE is refused
    command(ARM, 1'b1, "arm when idle");
    expect_read(STATUS, 32'h7, 32'h1, "STATUS after ARM");
    command(DISARM, 1'b1, "disarm");
    expect_read(STATUS, 32'h7, 32'h0, "STATUS after ARM and DISARM");
    command(UPDATE | (32'h001 << 16), 1'b0, "no capture after ARM");

    // DISARM abandons a capture in progress, and later triggers are ignored
    command(ARM, 1'b1, "arm when idle");
    fork
      drive_capture(0, 50, 1'b0, 0);
    join_none
    wait (capture_driven >= 50);
    command(DISARM, 1'b1, "disarm while capturing");
    capture_stop = 1'b1;
    wait (!capture_active);
    expect_read(STATUS, 32'h7, 32'h0, "STATUS after DISARM in a capture");
    drive_junk(40, 1'b1);
    expect_read(STATUS, 32'h7, 32'h0, "trigger after DISARM");
    command(UPDATE | (32'h001 << 16), 1'b0, "capture abandoned");

    // Triggers during the DISARM transfer: the capture starts and is
    // abandoned, or never starts
    command(ARM, 1'b1, "arm when idle");
    fork
      drive_junk(24, 1'b1);
    join_none
    command(DISARM, 1'b1, "disarm with triggers at the pins");
    expect_read(STATUS, 32'h7, 32'h0, "STATUS after DISARM with triggers");
    #(cycles_ns(40));

    // A stream meets a second commit, a shadow write and reads of the banks
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    write_set(4);
    sink.ready_mode = READY_LOW;
    commit_set();
    command(COMMIT, 1'b0, "a set is streaming");
    write_refused(SHADOW_SET + 16'd4, 32'h0, "commit pending");
    read_refused(SHADOW_SET, "streaming");
    read_refused(ACTIVE_SET + 16'h13C, "streaming");
    sink.ready_mode = READY_HIGH;
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(SHADOW_SET + 16'd4, '1, set_word(bank_set[active_bank ^ 1], 1), "shadow word after a refused write");

    // Encodings with more than one command
    command(ARM | UPDATE, 1'b0, "two commands");
    command(32'h1F, 1'b0, "five commands");
    command(32'h0, 1'b0, "no command");

    // cap_trigger and cap_valid held high from before the ARM transfer until
    // the capture ends, with a count in every sample. Address 0 holds a sample
    // presented after the transfer began and no later than its completion,
    // and the samples that follow are consecutive.
    fork
      drive_count();
    join_none
    repeat (20) @(posedge clk);
    @(posedge pclk);
    #1;
    count_at_arm = pin_count;
    command(ARM, 1'b1, "arm with cap_trigger high");
    count_armed = pin_count;
    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID with cap_trigger held");
    count_stop = 1'b1;
    wait (!capture_active);
    read_ok(CAPTURES, data);
    first_count = data[15:0];
    $display("trigger held across ARM: samples %0d to %0d at the pins during the transfer, %0d at address 0",
             count_at_arm, count_armed, first_count);
    if (data[31:16] != count_tag(0) || first_count < count_at_arm || first_count > count_armed + 1)
      fail($sformatf("address 0 holds 0x%08h after a trigger held across ARM, count %0d to %0d expected", data,
                     count_at_arm, count_armed + 1));
    for (int n = 0; n < 256; n++)
      capture_data[n] = count_word(first_count + n);
    foreach (check_points[k])
      check_sample(check_points[k]);
  endtask

  // ==========================================================================
  // test=fitmask: subsets of the fits
  // ==========================================================================

  task automatic test_fitmask();
    logic [63:0] first_case [476];
    startup();

    // Modules 0 and 7, the combiner alone, and the empty mask
    load("workload");
    capture(8, 90, 1'b0, 8);
    run_update(9'h081);
    $display("mask 0x081: %0d cycles", last_cycles);
    check_fit(0);
    check_fit(7);
    run_update(9'h100);
    $display("mask 0x100: %0d cycles", last_cycles);
    check_fit(8);
    run_update(9'h000);
    $display("mask 0x000: %0d cycles", last_cycles);
    if (last_cycles != 0)
      fail($sformatf("empty mask: UPDATE_CYCLES %0d", last_cycles));
    first_case = entry_data;

    // Another capture: selected fits change and the others stay
    load("taps");
    capture(8, 90, 1'b0, 8);
    run_update(9'h001);
    $display("mask 0x001: %0d cycles", last_cycles);
    check_fit(0);
    run_update(9'h010);
    $display("mask 0x010: %0d cycles", last_cycles);
    check_fit(4);
    entry_data = first_case;
    case_name  = "workload";
    check_fit(7);
    check_fit(8);
    load("taps");
    run_update(9'h180);
    $display("mask 0x180: %0d cycles", last_cycles);
    check_fit(7);
    check_fit(8);
  endtask

  // ==========================================================================
  // test=testmode: reset pins that act directly
  // ==========================================================================

  // test_mode is high and scan_en low for the whole run, so the reset
  // synchronizers are bypassed and each pin acts at the first edge of its
  // clock. The monitors then hold coef_valid and pready low from the second
  // edge after a fall.
  task automatic test_testmode();
    logic        completed;
    int          taken;
    startup();
    clear_stale();

    // rst_n in a stream: only the word valid at the first edge is taken
    write_set(1);
    commit_set();
    wait (sink.index == 40);
    #1.1;
    rst_n_in_stream(cycles_ns(20), taken);
    $display("rst_n in a stream in test_mode: %0d words taken after the fall", taken);
    if (taken != 1)
      fail($sformatf("%0d words taken after rst_n fell in test_mode, 1 expected", taken));
    forget_abandoned_sets();
    sink.index = 0;
    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n in test_mode");
    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
    expect_read(PSTATUS, '1, 32'h2, "PSTATUS after rst_n in test_mode");
    expect_read(STATUS, '1, 32'h0, "STATUS after rst_n in test_mode");

    // presetn in the setup phase of a read: pready never rises
    clear_stale();
    presetn_in_setup(70.0, EXPECT_ABORT, completed);
    if (completed)
      fail("a read completed after presetn fell in its setup phase in test_mode");
    first_access(PSTATUS, 32'h2, 32'h2, 1'b0, "COEF_STALE after presetn in test_mode");

    // A whole set afterwards
    clear_stale();
    write_set(2);
    commit_set();
    wait_sets(2000);
    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
    expect_read(SETS_SENT, '1, 32'd1, "SETS_SENT in test_mode");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test=%s, clk period %0.3f ns", test_name, clk_period_ns);
    if (test_name == "testmode") begin
      test_mode        = 1'b1;
      reset_edges      = 1;
      sink.reset_edges = 1;
    end
    case (test_name)
      "workload":   test_workload();
      "virus":      test_virus();
      "fullscale":  test_fullscale();
      "bist":       test_bist();
      "apb":        test_apb();
      "link":       test_link();
      "reset_clk":  test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "collide":    test_collide();
      "fitmask":    test_fitmask();
      "testmode":   test_testmode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
