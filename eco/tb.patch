diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,12 +56,15 @@
               and with BIST_FAIL equal to ``+bist_expect_fail`` (hexadecimal, 0 by default). It prints one
               line a macro in BIST_FAIL order, such as ``BIST macro 5 cap_module5 PASS``. A COMMIT of a
               rewritten set clears CONTENTS_LOST, and ``rst_n`` during BIST clears its result.
+              TRIGGER_MISSED, set by the second trigger of the capture, is kept through the update and
+              the BIST and cleared by the reset. INFO reads revision 2 while the BIST runs.
 apb           Every register and its reset value, the reserved offset 0x1C, write-only and read-only
               fields, command encodings, the first and last word of every window and every shadow word.
               Writes to read-only windows and misaligned writes change nothing. Unmapped and misaligned
               addresses are refused (DR-10). Back-to-back reads of different ``clk`` addresses, also
               right after a command refused in ``clk``, an accepted command and a transfer refused in
-              ``pclk``, each return their own word.
+              ``pclk``, each return their own word. INFO reads revision 2, and STATUS reads
+              TRIGGER_MISSED in bit 11, set by the second trigger of a capture, with bits 31:12 at 0.
 link          Two sets in order, with the bank pointer and SETS_SENT. The first shadow write after a
               COMMIT is refused. ``coef_ready`` is low for 1, 2, 3 and 10 cycles at every word position
               (DR-9). A commit held 5 us by ``coef_ready`` low refuses a shadow write and a second
@@ -70,7 +73,8 @@
               the end.
 reset_clk     ``rst_n`` alone during a capture, an update (fits already written remain), an APB transfer,
               a stream at word 40 and a COMMIT, each followed by an access in the first ``pclk`` cycle.
-              Accesses are refused while in reset. COEF_STALE is set and COMMIT refused until it is
+              Accesses are refused while in reset. The reset clears TRIGGER_MISSED, which the second
+              trigger of the capture had set. COEF_STALE is set and COMMIT refused until it is
               cleared, and a rewritten set is then sent whole (DR-8). In the stream with ``coef_ready``
               high, 2 or 3 words are taken after ``rst_n`` falls, because the reset takes effect two to
               three cycles later. Pulses of 30 ns (four cycles) at eight points of a COMMIT transfer
@@ -87,13 +91,14 @@
               Two pulses of three cycles, the second 0 to 23 half cycles after the first, with an
               equation read issued between them: a read that completes returns its own entry, and the
               first read after the second pulse is served with its own entry.
-collide       A trigger before ARM, and refusals while armed, capturing and updating (DR-13). A trigger in
-              a gap with sparse ``cap_valid``. DISARM keeps a complete capture for UPDATE, ARM then DISARM
+collide       A trigger before ARM, which sets TRIGGER_MISSED, and refusals while armed, capturing and
+              updating (DR-13). A trigger in a gap with sparse ``cap_valid``. DISARM keeps a complete capture for UPDATE, ARM then DISARM
               leaves none, and DISARM abandons a capture in progress, also with triggers during its
               transfer. A stream meets a second COMMIT, a shadow write and reads of both banks.
-              ``cap_trigger`` and ``cap_valid`` are held high from before an ARM transfer to the end of
-              the capture, with a count in every sample. Address 0 holds a sample presented between the
-              start and the completion of the transfer, and all 17 streams of samples 0, 1, 2, 128, 254
+              ``cap_trigger`` and ``cap_valid`` are held high from before an ARM transfer, with a count
+              in every sample. The rise before ARM sets TRIGGER_MISSED, ARM clears it and starts nothing
+              for 200 cycles, and the capture starts when the gate falls for one cycle and rises again.
+              Address 0 holds the sample of that rise, and all 17 streams of samples 0, 1, 2, 128, 254
               and 255 follow it without a gap.
 fitmask       Masks 0x081, 0x100 and 0x000, then 0x001, 0x010 and 0x180 on a second capture. Selected fits
               equal the model, unselected fits keep their entries, and UPDATE_CYCLES lies between
@@ -102,13 +107,90 @@
               word transfer, and ``presetn`` falling 1 ns after the setup edge of a PSTATUS read keeps
               ``pready`` low, so the read never completes. COEF_STALE is set, and a set is sent whole
               afterwards. Function in ``test_mode`` is not otherwise specified and is not checked.
+trigger       ``cap_trigger`` as a gate, with a count in every sample. INFO reads revision 2. A gate
+              high across ARM: its rise while not armed sets TRIGGER_MISSED, ARM clears it and starts
+              nothing for 300 cycles, and the next rise starts the capture with its own sample at
+              address 0. Pulses of one cycle with one low cycle between them while not armed, armed,
+              capturing and disarmed, and an ARM refused while capturing that keeps the flag. The flag
+              kept at 1 and at 0 by DISARM, UPDATE, COMMIT and BIST, and set by a rise during BIST.
+              ``rst_n`` with the gate held high through it, and rising inside it, leaves no flag and no
+              capture until the gate falls and rises again. ``rst_n`` with the gate low lets the next
+              rise set the flag, or start a capture after ARM (CR-1.1). A gate first sampled high at
+              the third ``clk`` edge after ``rst_n`` rises is no rise, and one first sampled high at the
+              fifth is. A pulse of 0.6 cycles over one edge, with the gate first sampled high at the
+              third edge from it, leaves no flag, unless COEF_STALE shows the pulse was missed.
+              ``cap_valid`` low in the rise cycle puts the first later sample at address 0. One rise is
+              swept over every cycle of a first ARM, a repeated ARM and a DISARM, from before the setup
+              edge of its transfer to past its completion (CR-1.2, CR-1.7), with the outcomes below.
 ============  ==========================================================================================
 
+The sweeps of the trigger run start each transfer from a ``pclk`` edge that lies 0.3 to 0.55 ns after a ``clk``
+edge. From there no edge of one clock comes within 0.15 ns of an edge of the other for 20 ``pclk`` cycles, so
+every such transfer is served in the same ``clk`` cycles, which the run checks. The rise is placed in one cycle,
+counted from that edge, and every cycle must give one of the outcomes below. They must come in the order before,
+in, after. A rise sampled before the setup edge is before the command, and one in a cycle after the completion is
+after it.
+
+==============  =================================  =================================  ==============================
+Command         Rise before the command            Rise in the command's cycle        Rise after the command
+==============  =================================  =================================  ==============================
+First ARM       accepted, ARMED 1, no capture,     accepted, ARMED 1, no capture,     accepted, capture from the
+                TRIGGER_MISSED 0                   TRIGGER_MISSED 1                   rise
+Repeated ARM    refused, capture from the rise     accepted, ARMED 1, no capture,     accepted, capture from the
+                                                   TRIGGER_MISSED 1                   rise
+DISARM          accepted, ARMED, CAPTURING and     accepted, ARMED, CAPTURING and     as in the command's cycle
+                CAPTURE_VALID 0,                   CAPTURE_VALID 0,
+                TRIGGER_MISSED 0                   TRIGGER_MISSED 1
+==============  =================================  =================================  ==============================
+
+An ARM gives the middle outcome in one or two cycles, the cycle of the command and the cycle in which ARM takes
+effect. The first of them for a first ARM is the cycle of the command, where the rise's set of TRIGGER_MISSED meets
+the ARM's clear. The repeated ARM must give the middle outcome in that cycle as well, and the DISARM its first
+TRIGGER_MISSED, because both commands reach the ``clk`` domain alike through COMMAND. The run checks that the
+DISARM and ARM transfers take the same wait states. A capture that runs must hold the sample of the rise at
+address 0, and after a first ARM without a capture the gate, held high, starts nothing.
+
+A rise one cycle before the cycle of a repeated ARM starts a capture, and the ARM, accepted in the cycle before as
+the capture had not yet begun, takes effect one cycle later and abandons it. The pulse is then not captured, so the
+interface requires TRIGGER_MISSED 1, and the cycle gives the middle outcome. On the first RTL patch of CR-1, which
+set the flag only from the rise, that cycle gave ARM accepted, ARMED 1, CAPTURING 0 and TRIGGER_MISSED 0, which is
+none of the outcomes, and the run failed (design review, CR-1.7). The patch of release 1.2 sets the flag from an ARM
+that meets CAPTURING at 1.
+
 The update length is held to the bound of the specification, section 3.3, at the lane count that INFO reports.
 The sign-off goal on ``update_cycles`` is the same three-lane bound and is judged by the sign-off as well. The
 power run prints the bounds of its window (``virus_from_ns`` and ``virus_to_ns``), from which the activity for the IR
 analysis is taken. Misses that stand are listed in ``tb/pending`` with their reason.
 
+Release 1.2 starts a capture on a rising edge of ``cap_trigger`` only, adds TRIGGER_MISSED in STATUS bit 11 and
+raises the INFO revision to 2. The runs below changed with it, for the reason given.
+
+============  ==================================================================================================
+Run           Change and reason
+============  ==================================================================================================
+every run     The start-up check reads INFO revision 2, the revision of release 1.2.
+collide       The gate held high from before ARM no longer starts the capture, because a gate already high
+              when ARM takes effect starts nothing. The case now checks that nothing starts, lowers the gate
+              for one cycle and checks the capture from the next rise, with the same count and streams. The
+              trigger before ARM now also sets TRIGGER_MISSED, which the case checks.
+apb           STATUS bit 11 is now a field, so the reads after a capture expect TRIGGER_MISSED set by the
+              second trigger of ``drive_capture`` and check all 32 bits.
+bist          TRIGGER_MISSED, set by the second trigger of the capture, must be kept by UPDATE and BIST, so
+              the read after BIST checks it, and the read after ``rst_n`` checks it cleared. INFO while the
+              BIST runs reads revision 2.
+reset_clk     The read after ``rst_n`` in a capture checks TRIGGER_MISSED cleared, since its reset value is 0.
+============  ==================================================================================================
+
+The other runs start their captures with a pulse after a low cycle, which is a rising edge, so they are unchanged.
+Their second trigger, 40 cycles into a capture, now also sets TRIGGER_MISSED.
+
+The capture pins (``cap_data``, ``cap_valid`` and ``cap_trigger``) now reach the block 1 ns after the bench drives
+them at a ``clk`` edge. The sign-off's zero-delay simulation of the netlist of release 1.2 clocked the pin stage's
+registers, which sit behind clock gates, after that drive, so they took each sample one cycle before the trigger
+registers and every run with a capture failed. The netlist of release 1.1 had passed with the same drive, and the
+project's own simulator passed the netlist of 1.2 with it. The delay is far shorter than the half period, so every
+sample is taken at the same edge in the RTL and in both netlists.
+
 3. Checks seen to fail
 ======================
 
diff -ru a/tb/dpd_adapt_tb.sv b/tb/dpd_adapt_tb.sv
--- a/tb/dpd_adapt_tb.sv
+++ b/tb/dpd_adapt_tb.sv
@@ -50,6 +50,7 @@
   localparam int BIST_BUSY      = 8;
   localparam int BIST_DONE      = 9;
   localparam int CONTENTS_LOST  = 10;
+  localparam int TRIGGER_MISSED = 11;
 
   // ==========================================================================
   // Bounds that the bench holds the design to
@@ -128,14 +129,26 @@
   // Edges from a reset pin to the reset taking effect, at most
   int           reset_edges = 3;
 
+  // Capture pins, 1 ns behind the bench's drive
+  // The bench drives them at clk edges. A zero-delay netlist simulation may
+  // clock the pin stage's gated registers after that drive, so the pins
+  // change 1 ns later, as they would behind a real output delay.
+  logic [543:0] cap_data_pins;
+  logic         cap_valid_pins;
+  logic         cap_trigger_pins;
+
+  assign #1 cap_data_pins    = cap_data;
+  assign #1 cap_valid_pins   = cap_valid;
+  assign #1 cap_trigger_pins = cap_trigger;
+
   dpd_adapt dut (
     .clk         (clk),
     .rst_n       (rst_n),
     .pclk        (pclk),
     .presetn     (presetn),
-    .cap_data    (cap_data),
-    .cap_valid   (cap_valid),
-    .cap_trigger (cap_trigger),
+    .cap_data    (cap_data_pins),
+    .cap_valid   (cap_valid_pins),
+    .cap_trigger (cap_trigger_pins),
     .coef_data   (coef_data),
     .coef_valid  (coef_valid),
     .coef_first  (coef_first),
@@ -551,9 +564,13 @@
     cap_data    <= '0;
   endtask
 
-  // Samples that count, with cap_valid and cap_trigger high in every cycle
+  // Samples that count, with cap_valid high in every cycle and cap_trigger
+  // following count_gate. The count of the last cycle in which cap_trigger
+  // rose is kept.
   int   pin_count  = 0;
   logic count_stop = 1'b0;
+  logic count_gate = 1'b1;
+  int   rise_count = -1;
 
   function automatic logic [15:0] count_tag(input int w);
     return {8'hC5, 8'(w)};
@@ -567,14 +584,19 @@
   endfunction
 
   task automatic drive_count();
+    logic driven;
     capture_active = 1'b1;
     count_stop     = 1'b0;
     pin_count      = 0;
+    driven         = 1'b0;
     while (!count_stop) begin
       @(posedge clk);
       pin_count++;
+      if (count_gate && !driven)
+        rise_count = pin_count;
+      driven = count_gate;
       cap_valid   <= 1'b1;
-      cap_trigger <= 1'b1;
+      cap_trigger <= count_gate;
       cap_data    <= count_word(pin_count);
     end
     @(posedge clk);
@@ -699,7 +721,7 @@
     lanes = data[3:0];
     if (lanes < 3 || lanes > 5)
       fail($sformatf("INFO gives %0d lanes", lanes));
-    if (data[15:8] != 8'd1 || (data & 32'hFFFF_00F0) != 0)
+    if (data[15:8] != 8'd2 || (data & 32'hFFFF_00F0) != 0)
       fail($sformatf("INFO reads 0x%08h", data));
     if (lanes < 3)
       lanes = 3;
@@ -1138,7 +1160,7 @@
     read_refused(COMBINER_FIT, "BIST runs");
     read_refused(SHADOW_SET, "BIST runs");
     read_refused(ACTIVE_SET, "BIST runs");
-    expect_read(INFO, 32'hFF00, 32'h0100, "INFO while BIST runs");
+    expect_read(INFO, 32'hFF00, 32'h0200, "INFO while BIST runs");
     read_ok(BIST_FAIL, data);
 
     // Shadow writes are refused while the BIST owns port A. A write is judged
@@ -1168,7 +1190,7 @@
       fail($sformatf("only %0d shadow writes were tried during BIST", writes));
 
     // Result
-    expect_read(STATUS, 32'h77F, 32'h600, "STATUS after BIST");
+    expect_read(STATUS, 32'hF7F, 32'hE00, "STATUS after BIST, TRIGGER_MISSED kept from the capture");
     expect_read(STATUS, 32'h80, 32'(active_bank) << ACTIVE_BANK, "ACTIVE_BANK after BIST");
     read_ok(BIST_FAIL, data);
     for (int m = 0; m < 13; m++)
@@ -1193,7 +1215,7 @@
     first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n during BIST");
     forget_abandoned_sets();
     wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
-    expect_read(STATUS, 32'h7FF, 32'h0, "STATUS after rst_n during BIST");
+    expect_read(STATUS, 32'hFFF, 32'h0, "STATUS after rst_n during BIST");
     expect_read(BIST_FAIL, '1, 32'h0, "BIST_FAIL after rst_n during BIST");
   endtask
 
@@ -1279,14 +1301,16 @@
     // command accepted and a transfer refused in pclk
     expect_read(16'h5888, '1, capture_data[17][223:192], "module 3 drive of sample 17");
     expect_read(16'h8320, '1, capture_data[200][543:512], "combined output of sample 200");
-    expect_read(STATUS, 32'h7F, 32'h04, "STATUS between capture reads");
+    expect_read(STATUS, '1, 32'h804 | (32'(active_bank) << ACTIVE_BANK),
+                "STATUS between capture reads");
     command(ARM | DISARM, 1'b0, "two command bits");
     expect_read(16'h7B1C, '1, capture_data[99][511:480], "module 7 output of sample 99");
     command(DISARM, 1'b1, "disarm with a capture held");
     expect_read(16'h681C, '1, capture_data[3][383:352], "module 5 output of sample 3");
     write_refused(16'h0100, 32'h0, "unmapped");
     expect_read(SETS_SENT, '1, 32'd1, "SETS_SENT after a refused write");
-    expect_read(STATUS, 32'h7F, 32'h04, "STATUS after DISARM with a capture held");
+    expect_read(STATUS, '1, 32'h804 | (32'(active_bank) << ACTIVE_BANK),
+                "STATUS after DISARM with a capture held");
 
     // Equation windows, whose contents are undefined before an update
     read_ok(EQUATIONS, data);
@@ -1309,7 +1333,8 @@
     end
     foreach (misaligned[k])
       read_refused(misaligned[k], "misaligned");
-    expect_read(STATUS, 32'h7F, 32'h04, "STATUS after the map test");
+    expect_read(STATUS, '1, 32'h804 | (32'(active_bank) << ACTIVE_BANK),
+                "STATUS after the map test");
 
     $display("FIGURE apb_wait_max %0d", master.longest_wait);
   endtask
@@ -1451,7 +1476,7 @@
     wait (!capture_active);
     wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
     expect_read(PSTATUS, '1, 32'h2, "PSTATUS after rst_n");
-    expect_read(STATUS, 32'h7, 32'h0, "capture state after rst_n");
+    expect_read(STATUS, 32'h807, 32'h0, "capture state after rst_n");
     command(UPDATE | (32'h1FF << 16), 1'b0, "no capture after rst_n");
 
     // During an update: the fits written so far remain
@@ -1786,15 +1811,13 @@
 
   task automatic test_collide();
     logic [31:0] data;
-    int          count_at_arm;
-    int          count_armed;
     int          first_count;
     startup();
     load("workload");
 
-    // A trigger before ARM is ignored
+    // A trigger before ARM is ignored and sets TRIGGER_MISSED
     drive_junk(60, 1'b1);
-    expect_read(STATUS, 32'h7, 32'h0, "trigger without ARM");
+    expect_read(STATUS, 32'h807, 32'h800, "trigger without ARM");
 
     // While armed
     command(ARM, 1'b1, "arm when idle");
@@ -1891,29 +1914,37 @@
     command(32'h1F, 1'b0, "five commands");
     command(32'h0, 1'b0, "no command");
 
-    // cap_trigger and cap_valid held high from before the ARM transfer until
-    // the capture ends, with a count in every sample. Address 0 holds a sample
-    // presented after the transfer began and no later than its completion,
-    // and the samples that follow are consecutive.
+    // cap_trigger and cap_valid held high from before the ARM transfer, with a
+    // count in every sample. The gate rose while not armed, so ARM starts
+    // nothing and clears TRIGGER_MISSED. After one low cycle the next rise
+    // starts the capture, its sample is at address 0 and the samples that
+    // follow are consecutive.
+    count_gate = 1'b1;
     fork
       drive_count();
     join_none
     repeat (20) @(posedge clk);
-    @(posedge pclk);
-    #1;
-    count_at_arm = pin_count;
+    expect_read(STATUS, 32'h807, 32'h800, "cap_trigger high before ARM");
     command(ARM, 1'b1, "arm with cap_trigger high");
-    count_armed = pin_count;
-    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID with cap_trigger held");
+    expect_read(STATUS, 32'h807, 32'h001, "ARM with cap_trigger high");
+    #(cycles_ns(200));
+    expect_read(STATUS, 32'h807, 32'h001, "cap_trigger held high after ARM");
+    @(posedge clk);
+    #1;
+    count_gate = 1'b0;
+    @(posedge clk);
+    #1;
+    count_gate = 1'b1;
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID after the gate rose again");
+    expect_read(STATUS, 32'h807, 32'h004, "STATUS after the capture of the rise");
     count_stop = 1'b1;
     wait (!capture_active);
     read_ok(CAPTURES, data);
     first_count = data[15:0];
-    $display("trigger held across ARM: samples %0d to %0d at the pins during the transfer, %0d at address 0",
-             count_at_arm, count_armed, first_count);
-    if (data[31:16] != count_tag(0) || first_count < count_at_arm || first_count > count_armed + 1)
-      fail($sformatf("address 0 holds 0x%08h after a trigger held across ARM, count %0d to %0d expected", data,
-                     count_at_arm, count_armed + 1));
+    $display("cap_trigger held across ARM, low for a cycle and high again: sample %0d rose, %0d at address 0",
+             rise_count, first_count);
+    if (data !== {count_tag(0), 16'(rise_count)})
+      fail($sformatf("address 0 holds 0x%08h after the gate rose again, count %0d expected", data, rise_count));
     for (int n = 0; n < 256; n++)
       capture_data[n] = count_word(first_count + n);
     foreach (check_points[k])
@@ -1921,6 +1952,548 @@
   endtask
 
   // ==========================================================================
+  // test=trigger: edge start and TRIGGER_MISSED
+  // ==========================================================================
+
+  // Gate driver of the run
+  // A count in every sample, cap_valid high in valid_percent of the cycles,
+  // and cap_trigger following gate. The test sets gate between clk edges, and
+  // it takes effect in the next cycle. A rise can also be set ahead for the
+  // cycle rise_cycle. The count and cap_valid of the last cycle in which
+  // cap_trigger rose are kept, and with record set the next rise also starts
+  // a list of the counts of the 256 valid samples from its cycle on.
+  int      gate_cycle     = 0;
+  realtime gate_edge_time = 0.0;
+  logic    gate           = 1'b0;
+  logic    gate_driven    = 1'b0;
+  int      rise_cycle     = -1;
+  int      valid_percent  = 100;
+  logic    valid_at_rise  = 1'b1;
+  int      edge_count     = -1;
+  logic    record         = 1'b0;
+  logic    recording      = 1'b0;
+  int      recorded_count = 0;
+  int      recorded [256];
+
+  task automatic drive_gate();
+    logic valid;
+    logic rises;
+    forever begin
+      @(posedge clk);
+      gate_cycle++;
+      gate_edge_time = $realtime;
+      pin_count++;
+      if (gate_cycle == rise_cycle)
+        gate = 1'b1;
+      rises = gate && !gate_driven;
+      valid = rises ? valid_at_rise : chance(valid_percent);
+      if (rises) begin
+        edge_count = pin_count;
+        if (record) begin
+          record         = 1'b0;
+          recording      = 1'b1;
+          recorded_count = 0;
+        end
+      end
+      if (recording && valid) begin
+        recorded[recorded_count] = pin_count;
+        recorded_count++;
+        if (recorded_count == 256)
+          recording = 1'b0;
+      end
+      gate_driven = gate;
+      cap_trigger <= gate;
+      cap_valid   <= valid;
+      cap_data    <= count_word(pin_count);
+    end
+  endtask
+
+  task automatic gate_cycles(input int cycles);
+    int target;
+    target = gate_cycle + cycles;
+    wait (gate_cycle >= target);
+  endtask
+
+  // High for width cycles, then low for gap cycles
+  task automatic gate_pulse(input int width, input int gap);
+    gate = 1'b1;
+    gate_cycles(width);
+    gate = 1'b0;
+    gate_cycles(gap);
+  endtask
+
+  // Compares samples of the capture with the recorded counts
+  task automatic check_recorded(input string what);
+    if (recorded_count != 256) begin
+      fail($sformatf("%s: %0d samples recorded at the pins, 256 expected", what, recorded_count));
+      return;
+    end
+    for (int n = 0; n < 256; n++)
+      capture_data[n] = count_word(recorded[n]);
+    foreach (check_points[k])
+      check_sample(check_points[k]);
+  endtask
+
+  // Address 0 after a capture: the sample of the rise cycle
+  task automatic check_first(input string what);
+    expect_read(CAPTURES, '1, {count_tag(0), 16'(edge_count)}, what);
+  endtask
+
+  // Waits for a pclk edge that lies 0.3 to 0.55 ns after a clk edge and gives
+  // the clk cycle in which it lies. With a clk period of 7.41 ns, the later
+  // pclk edges of a transfer started there stay at least 0.15 ns from every
+  // clk edge for 20 pclk cycles, so every transfer from such an edge is
+  // served in the same clk cycles.
+  task automatic align_pclk(output int cycle);
+    int tries;
+    repeat (10) @(posedge pclk);
+    tries = 0;
+    forever begin
+      @(posedge pclk);
+      if ($realtime - gate_edge_time >= 0.3 && $realtime - gate_edge_time <= 0.55)
+        break;
+      tries++;
+      if (tries > 2000) begin
+        fail("no pclk edge at the phase of the sweep");
+        break;
+      end
+    end
+    cycle = gate_cycle;
+  endtask
+
+  // Gate rising at the end of a reset
+  // rst_n falls and rises 1 ns after clk edges, or for a short pulse falls
+  // 0.3 cycles before the edge e1 and rises 0.3 cycles after it. The gate is
+  // low from before and first sampled high at edge rise_edge after the edge
+  // e0 at which rst_n rises (short pulse: the edge before e1). Returns STATUS
+  // and PSTATUS once CLK_RESET is low.
+  task automatic reset_with_rise(input logic short_pulse, input int rise_edge, output logic [31:0] status,
+                                 output logic [31:0] pstatus);
+    int edge0;
+    gate = 1'b0;
+    gate_cycles(4);
+    if (short_pulse) begin
+      #(0.7 * clk_period_ns);
+      edge0      = gate_cycle;
+      rise_cycle = edge0 + rise_edge - 1;
+      pulse_rst_n(0.6 * clk_period_ns);
+    end else begin
+      #1;
+      rst_n = 1'b0;
+      gate_cycles(20);
+      #1;
+      rst_n      = 1'b1;
+      edge0      = gate_cycle;
+      rise_cycle = edge0 + rise_edge - 1;
+    end
+    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n with a rise at its end");
+    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
+    rise_cycle = -1;
+    read_ok(STATUS, status);
+    read_ok(PSTATUS, pstatus);
+  endtask
+
+  // Outcomes of a command with one rise at a set cycle
+  localparam int EDGE_BEFORE = 0;
+  localparam int EDGE_IN     = 1;
+  localparam int EDGE_AFTER  = 2;
+  localparam int EDGE_WRONG  = 3;
+
+  localparam int SWEEP_FIRST_ARM    = 0;
+  localparam int SWEEP_REPEATED_ARM = 1;
+  localparam int SWEEP_DISARM       = 2;
+
+  string sweep_names [3] = '{"first ARM", "repeated ARM", "DISARM"};
+  string edge_names  [4] = '{"before the command", "in its cycle", "after it", "none"};
+
+  // Cycle of the command, as an offset from the aligned pclk edge, and the
+  // wait states of the aligned ARM transfer
+  int command_offset = -1;
+  int arm_waits      = -1;
+
+  // Sweeps one rise over the cycles of one command, from before its transfer
+  // to two cycles past its completion, from a state with TRIGGER_MISSED 0.
+  // Every offset must give one outcome of the command, listed below, and the
+  // outcomes must follow the order before, in, after.
+  //   first ARM     before: accepted, ARMED 1, no capture, TRIGGER_MISSED 0
+  //                 in:     accepted, ARMED 1, no capture, TRIGGER_MISSED 1
+  //                 after:  accepted, the capture runs from the rise
+  //   repeated ARM  before: refused, the capture runs from the rise
+  //                 in:     accepted, ARMED 1, no capture, TRIGGER_MISSED 1;
+  //                         also a rise one cycle before the command's
+  //                         cycle, whose capture the ARM abandons
+  //                 after:  accepted, the capture runs from the rise
+  //   DISARM        before: accepted, all clear, TRIGGER_MISSED 0
+  //                 in or after: accepted, all clear, TRIGGER_MISSED 1
+  // A rise sampled before the setup edge is before the command, and one after
+  // the completion is after it. An ARM gives "in" at one or two offsets. The
+  // first of a first ARM is the cycle of the command, where the rise's set
+  // meets the ARM's clear. There the repeated ARM must give "in" as well, and
+  // the DISARM its first TRIGGER_MISSED, since both commands reach the clk
+  // domain alike through COMMAND. The bench checks that the DISARM and ARM
+  // transfers took the same wait states.
+  task automatic sweep_edge(input int kind);
+    logic [31:0] data;
+    logic [31:0] rdata;
+    logic        error;
+    int          start;
+    int          setup_offset;
+    int          done_offset;
+    int          first_setup;
+    int          first_done;
+    int          waits;
+    int          outcome [$];
+    int          outcome_now;
+    int          first_in;
+    int          in_count;
+    int          offset;
+    int          last;
+    logic        ordered;
+    logic [31:0] value;
+    value       = (kind == SWEEP_DISARM) ? DISARM : ARM;
+    first_setup = -1;
+    first_done  = -1;
+    offset      = 1;
+    forever begin
+      // Starting state: ARMED 1 (or 0 for a first ARM), TRIGGER_MISSED 0
+      gate = 1'b0;
+      if (kind == SWEEP_FIRST_ARM)
+        expect_read(STATUS, 32'h803, 32'h000, $sformatf("%s sweep start", sweep_names[kind]));
+      else
+        expect_read(STATUS, 32'h803, 32'h001, $sformatf("%s sweep start", sweep_names[kind]));
+
+      align_pclk(start);
+      rise_cycle = start + offset;
+      @(posedge pclk);
+      #1;
+      fork
+        begin
+          master.transfer(1'b1, COMMAND, value, EXPECT_ANY, '0, '0, "command with a rise", rdata, error);
+          done_offset = gate_cycle - start;
+          waits       = master.response_waits;
+        end
+        begin
+          @(posedge pclk);
+          setup_offset = gate_cycle - start;
+        end
+      join
+      if (gate_cycle < rise_cycle + 4)
+        gate_cycles(rise_cycle + 4 - gate_cycle);
+      rise_cycle = -1;
+      read_ok(STATUS, data);
+      if (first_setup < 0) begin
+        first_setup = setup_offset;
+        first_done  = done_offset;
+      end else if (setup_offset != first_setup || done_offset != first_done) begin
+        fail($sformatf("%s sweep: an aligned transfer ran from cycle %0d to %0d, the first from %0d to %0d",
+                       sweep_names[kind], setup_offset, done_offset, first_setup, first_done));
+      end
+
+      // Outcome
+      outcome_now = EDGE_WRONG;
+      case (kind)
+        SWEEP_REPEATED_ARM: begin
+          if (error && !data[ARMED] && (data[CAPTURING] || data[CAPTURE_VALID]) && !data[TRIGGER_MISSED])
+            outcome_now = EDGE_BEFORE;
+          else if (!error && data[ARMED] && !data[CAPTURING] && data[TRIGGER_MISSED])
+            outcome_now = EDGE_IN;
+          else if (!error && !data[ARMED] && (data[CAPTURING] || data[CAPTURE_VALID]) && !data[TRIGGER_MISSED])
+            outcome_now = EDGE_AFTER;
+        end
+        SWEEP_FIRST_ARM: begin
+          if (!error && data[ARMED] && !data[CAPTURING] && !data[TRIGGER_MISSED])
+            outcome_now = EDGE_BEFORE;
+          else if (!error && data[ARMED] && !data[CAPTURING] && data[TRIGGER_MISSED])
+            outcome_now = EDGE_IN;
+          else if (!error && !data[ARMED] && (data[CAPTURING] || data[CAPTURE_VALID]) && !data[TRIGGER_MISSED])
+            outcome_now = EDGE_AFTER;
+        end
+        default: begin
+          if (!error && data[2:0] == 3'b000)
+            outcome_now = data[TRIGGER_MISSED] ? EDGE_IN : EDGE_BEFORE;
+        end
+      endcase
+      $display("%s with a rise at cycle %0d (setup %0d, completion %0d): %s, STATUS 0x%08h, %s",
+               sweep_names[kind], offset, setup_offset, done_offset, error ? "refused" : "accepted", data,
+               edge_names[outcome_now]);
+      if (outcome_now == EDGE_WRONG)
+        fail($sformatf("%s with a rise at cycle %0d (setup %0d, completion %0d): %s, STATUS 0x%08h, %s",
+                       sweep_names[kind], offset, setup_offset, done_offset, error ? "refused" : "accepted", data,
+                       "which is no outcome that the interface allows"));
+      if (offset < setup_offset && outcome_now != EDGE_BEFORE)
+        fail($sformatf("%s: a rise at cycle %0d, before the setup edge, gave the outcome %s", sweep_names[kind],
+                       offset, edge_names[outcome_now]));
+      if (offset > done_offset && outcome_now != EDGE_AFTER && !(kind == SWEEP_DISARM && outcome_now == EDGE_IN))
+        fail($sformatf("%s: a rise at cycle %0d, after the completion, gave the outcome %s", sweep_names[kind],
+                       offset, edge_names[outcome_now]));
+      if (kind == SWEEP_FIRST_ARM)
+        arm_waits = waits;
+      if (kind == SWEEP_DISARM && arm_waits >= 0 && waits != arm_waits)
+        fail($sformatf("DISARM took %0d wait states and ARM %0d from the same phase", waits, arm_waits));
+      outcome.push_back(outcome_now);
+
+      // A capture that runs started at the rise
+      if (data[CAPTURING] || data[CAPTURE_VALID]) begin
+        wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID in a sweep");
+        check_first($sformatf("address 0 after a %s with a rise at cycle %0d", sweep_names[kind], offset));
+      end
+
+      // A rise that started nothing starts nothing later while the gate is high
+      if (kind == SWEEP_FIRST_ARM && data[ARMED])
+        expect_read(STATUS, 32'h803, {data[TRIGGER_MISSED], 11'h001}, "no capture while the gate stays high");
+
+      // Back to the starting state: a repeated ARM clears TRIGGER_MISSED
+      gate = 1'b0;
+      gate_cycles(2);
+      if (data[TRIGGER_MISSED] && data[ARMED]) begin
+        command(ARM, 1'b1, "repeated ARM to clear TRIGGER_MISSED");
+        expect_read(STATUS, 32'h803, 32'h001, "TRIGGER_MISSED cleared by a repeated ARM");
+      end
+      if (kind == SWEEP_FIRST_ARM) begin
+        if (data[ARMED])
+          command(DISARM, 1'b1, "disarm");
+      end else begin
+        command(ARM, 1'b1, "arm");
+      end
+
+      if (offset > done_offset + 1 || offset >= 60)
+        break;
+      offset++;
+    end
+
+    // Order of the outcomes
+    first_in = -1;
+    in_count = 0;
+    last     = EDGE_BEFORE;
+    ordered  = 1'b1;
+    foreach (outcome[k]) begin
+      if (outcome[k] == EDGE_IN) begin
+        if (first_in < 0)
+          first_in = k + 1;
+        in_count++;
+      end
+      if (outcome[k] != EDGE_WRONG) begin
+        if (outcome[k] < last)
+          ordered = 1'b0;
+        last = outcome[k];
+      end
+    end
+    if (!ordered)
+      fail($sformatf("%s: the outcomes of the sweep are out of order", sweep_names[kind]));
+    if (kind != SWEEP_DISARM && (in_count < 1 || in_count > 2))
+      fail($sformatf("%s: %0d rises in the cycle of the command, 1 or 2 expected", sweep_names[kind], in_count));
+    if (kind == SWEEP_FIRST_ARM)
+      command_offset = first_in;
+    else if (command_offset < 1 || command_offset > outcome.size())
+      fail($sformatf("%s: the first ARM gave no cycle of the command", sweep_names[kind]));
+    else if (kind == SWEEP_REPEATED_ARM && outcome[command_offset - 1] != EDGE_IN)
+      fail($sformatf("%s: a rise at cycle %0d, the cycle of the command, gave the outcome %s", sweep_names[kind],
+                     command_offset, edge_names[outcome[command_offset - 1]]));
+    else if (kind == SWEEP_DISARM && first_in != command_offset)
+      fail($sformatf("%s: the first rise that set TRIGGER_MISSED was at cycle %0d, and the cycle of the command is %0d",
+                     sweep_names[kind], first_in, command_offset));
+    $display("%s sweep: transfer from cycle %0d to %0d, first rise in the command's cycle at %0d, %0d such rises",
+             sweep_names[kind], first_setup, first_done, first_in, in_count);
+  endtask
+
+  task automatic test_trigger();
+    logic [31:0] data;
+    logic [31:0] pstatus;
+    startup();
+    expect_read(INFO, 32'hFF00, 32'h0200, "INFO revision");
+    fork
+      drive_gate();
+    join_none
+
+    // Gate held high across ARM: the rise before ARM sets TRIGGER_MISSED, ARM
+    // clears it and starts nothing, and the next rise starts the capture
+    gate_cycles(20);
+    expect_read(STATUS, '1, 32'h000, "STATUS with the gate low");
+    gate = 1'b1;
+    gate_cycles(4);
+    expect_read(STATUS, '1, 32'h800, "TRIGGER_MISSED after a rise while not armed");
+    command(ARM, 1'b1, "arm with the gate high");
+    expect_read(STATUS, '1, 32'h001, "ARM with the gate high");
+    #(cycles_ns(300));
+    expect_read(STATUS, '1, 32'h001, "gate held high for 300 cycles after ARM");
+    gate = 1'b0;
+    gate_cycles(3);
+    record = 1'b1;
+    gate   = 1'b1;
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID after the gate rose again");
+    expect_read(STATUS, '1, 32'h004, "STATUS after the capture of the second rise");
+    check_first("address 0 after a gate held across ARM");
+    check_recorded("gate held across ARM");
+
+    // Pulse train while not armed, armed, capturing and disarmed. Pulses of
+    // one cycle with one low cycle between them are separate rises.
+    gate = 1'b0;
+    gate_cycles(4);
+    expect_read(STATUS, '1, 32'h004, "STATUS after the gate fell");
+    gate_pulse(1, 1);
+    gate_pulse(1, 2);
+    gate_pulse(3, 4);
+    expect_read(STATUS, '1, 32'h804, "TRIGGER_MISSED after pulses while not armed");
+    command(ARM, 1'b1, "arm after pulses");
+    expect_read(STATUS, '1, 32'h001, "ARM clears TRIGGER_MISSED and CAPTURE_VALID");
+    valid_percent = 10;
+    record        = 1'b1;
+    gate_pulse(1, 4);
+    expect_read(STATUS, '1, 32'h002, "capture started by a pulse");
+    gate_pulse(1, 1);
+    gate_pulse(1, 1);
+    expect_read(STATUS, '1, 32'h802, "TRIGGER_MISSED after pulses while capturing");
+    command(ARM, 1'b0, "capturing");
+    expect_read(STATUS, '1, 32'h802, "TRIGGER_MISSED kept by a refused ARM");
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(4000), "CAPTURE_VALID of the pulse train");
+    expect_read(STATUS, '1, 32'h804, "STATUS after the pulse train");
+    valid_percent = 100;
+    check_recorded("pulse train");
+
+    // TRIGGER_MISSED held at 1 by DISARM, UPDATE and COMMIT
+    command(DISARM, 1'b1, "disarm with TRIGGER_MISSED set");
+    expect_read(STATUS, '1, 32'h804, "TRIGGER_MISSED after DISARM");
+    command(UPDATE | (32'h100 << 16), 1'b1, "combiner update with TRIGGER_MISSED set");
+    expect_read(STATUS, 32'h81F, 32'h80C, "TRIGGER_MISSED during UPDATE");
+    wait_bit(STATUS, UPDATE_DONE, 1'b1, cycles_ns(combiner_passes * 256 + 2000), "UPDATE_DONE");
+    expect_read(STATUS, '1, 32'h814, "TRIGGER_MISSED after UPDATE");
+    clear_stale();
+    write_set(1);
+    commit_set();
+    expect_read(STATUS, 32'h800, 32'h800, "TRIGGER_MISSED after COMMIT");
+    wait_sets(2000);
+    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
+    expect_read(STATUS, 32'h8FF, 32'h894, "TRIGGER_MISSED after the set");
+
+    // BIST with TRIGGER_MISSED set and the gate high, then rst_n with the gate
+    // held high: no rise after the reset, so no flag and no capture until the
+    // gate falls and rises again
+    gate = 1'b1;
+    command(BIST, 1'b1, "BIST with TRIGGER_MISSED set");
+    expect_read(STATUS, 32'h917, 32'h900, "TRIGGER_MISSED after BIST");
+    #(cycles_ns(500));
+    expect_read(STATUS, 32'h917, 32'h900, "TRIGGER_MISSED during BIST");
+    #3.1;
+    pulse_rst_n(cycles_ns(20));
+    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n with the gate high");
+    forget_abandoned_sets();
+    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
+    expect_read(STATUS, '1, 32'h0, "STATUS after rst_n with the gate high");
+    #(cycles_ns(100));
+    expect_read(STATUS, '1, 32'h0, "gate held high 100 cycles after rst_n");
+    command(ARM, 1'b1, "arm after rst_n with the gate high");
+    #(cycles_ns(100));
+    expect_read(STATUS, '1, 32'h001, "armed with the gate held high through rst_n");
+    gate = 1'b0;
+    gate_cycles(2);
+    record = 1'b1;
+    gate   = 1'b1;
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID after rst_n with the gate high");
+    expect_read(STATUS, '1, 32'h004, "STATUS after the capture that follows rst_n");
+    check_first("address 0 after rst_n with the gate high");
+
+    // A gate rising inside the reset is not a rise either
+    gate = 1'b0;
+    #3.1;
+    fork
+      pulse_rst_n(cycles_ns(20));
+      begin
+        #(cycles_ns(10));
+        gate = 1'b1;
+      end
+    join
+    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n with the gate rising inside it");
+    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
+    #(cycles_ns(50));
+    expect_read(STATUS, '1, 32'h0, "STATUS after the gate rose inside rst_n");
+
+    // TRIGGER_MISSED held at 0 by DISARM, UPDATE, COMMIT and BIST
+    command(ARM, 1'b1, "arm with the gate high");
+    gate = 1'b0;
+    gate_cycles(2);
+    gate = 1'b1;
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID");
+    command(DISARM, 1'b1, "disarm with TRIGGER_MISSED clear");
+    expect_read(STATUS, '1, 32'h004, "TRIGGER_MISSED after DISARM");
+    command(UPDATE, 1'b1, "empty update with TRIGGER_MISSED clear");
+    expect_read(STATUS, '1, 32'h014, "TRIGGER_MISSED after UPDATE");
+    clear_stale();
+    write_set(2);
+    commit_set();
+    expect_read(STATUS, 32'h800, 32'h000, "TRIGGER_MISSED after COMMIT");
+    wait_sets(2000);
+    wait_bit(PSTATUS, PSTATUS_PENDING, 1'b0, 2000, "COMMIT_PENDING low");
+    gate = 1'b0;
+    command(BIST, 1'b1, "BIST with TRIGGER_MISSED clear");
+    expect_read(STATUS, 32'h917, 32'h100, "TRIGGER_MISSED after BIST");
+
+    // A rise during BIST, and rst_n with the gate held low: a rise after the
+    // reset sets TRIGGER_MISSED, and one after ARM starts a capture
+    gate_pulse(2, 2);
+    expect_read(STATUS, 32'h917, 32'h900, "TRIGGER_MISSED after a rise during BIST");
+    #3.1;
+    pulse_rst_n(cycles_ns(20));
+    first_access(STATUS, '1, 32'h0, 1'b1, "STATUS after rst_n with the gate low");
+    forget_abandoned_sets();
+    wait_bit(PSTATUS, CLK_RESET, 1'b0, 2000, "CLK_RESET low");
+    expect_read(STATUS, '1, 32'h0, "STATUS after rst_n with the gate low");
+    gate_pulse(1, 4);
+    expect_read(STATUS, '1, 32'h800, "TRIGGER_MISSED after a rise that follows rst_n");
+    command(ARM, 1'b1, "arm after rst_n with the gate low");
+    expect_read(STATUS, '1, 32'h001, "ARM after rst_n");
+    record = 1'b1;
+    gate_pulse(1, 1);
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID after rst_n with the gate low");
+    expect_read(STATUS, '1, 32'h004, "STATUS after the capture that follows rst_n");
+    check_first("address 0 after rst_n with the gate low");
+    check_recorded("capture after rst_n with the gate low");
+
+    // Rises at the end of a reset. The reset ends two to three cycles after
+    // rst_n rises, so a gate first sampled high at the third edge is seen
+    // high in the first sample after the reset at the earliest, and is no
+    // rise, while one first sampled high at the fifth edge follows low
+    // samples taken after the reset. A pulse of 0.6 cycles over e1 takes
+    // effect at e3 or e4, so a gate first sampled high at e3 is no rise
+    // after it, unless the pulse was missed.
+    reset_with_rise(1'b0, 3, data, pstatus);
+    if (data !== 32'h0)
+      fail($sformatf("STATUS 0x%08h after rst_n with the gate first high at the third edge", data));
+    reset_with_rise(1'b0, 5, data, pstatus);
+    if (data !== 32'h800)
+      fail($sformatf("STATUS 0x%08h after rst_n with the gate first high at the fifth edge", data));
+    clear_stale();
+    reset_with_rise(1'b1, 3, data, pstatus);
+    $display("rst_n of 0.6 cycles with the gate rising at its end: %s, STATUS 0x%08h",
+             pstatus[COEF_STALE] ? "taken" : "missed", data);
+    if (data !== (pstatus[COEF_STALE] ? 32'h0 : 32'h800))
+      fail($sformatf("STATUS 0x%08h after a short rst_n with the gate rising at its end (COEF_STALE %0d)", data,
+                     pstatus[COEF_STALE]));
+
+    // cap_valid low in the rise cycle: the first later sample is at address 0
+    gate = 1'b0;
+    command(ARM, 1'b1, "arm");
+    valid_at_rise = 1'b0;
+    valid_percent = 50;
+    record        = 1'b1;
+    gate_pulse(1, 1);
+    valid_at_rise = 1'b1;
+    wait_bit(STATUS, CAPTURE_VALID, 1'b1, cycles_ns(2000), "CAPTURE_VALID with cap_valid low at the rise");
+    expect_read(STATUS, '1, 32'h004, "STATUS after a capture with cap_valid low at the rise");
+    valid_percent = 100;
+    if (recorded[0] <= edge_count)
+      fail("cap_valid low at the rise: the first sample recorded is not a later one");
+    check_recorded("cap_valid low at the rise");
+
+    // A rise at every cycle of a repeated ARM, a first ARM and a DISARM
+    command(DISARM, 1'b1, "disarm");
+    sweep_edge(SWEEP_FIRST_ARM);
+    command(ARM, 1'b1, "arm");
+    sweep_edge(SWEEP_REPEATED_ARM);
+    sweep_edge(SWEEP_DISARM);
+    command(DISARM, 1'b1, "disarm");
+  endtask
+
+  // ==========================================================================
   // test=fitmask: subsets of the fits
   // ==========================================================================
 
@@ -2035,6 +2608,7 @@
       "collide":    test_collide();
       "fitmask":    test_fitmask();
       "testmode":   test_testmode();
+      "trigger":    test_trigger();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
