diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -37,7 +37,7 @@
   output logic [31:0] shadow_wdata
 );
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   // --------------------------------------------------------------------------
   // Address decoding
diff -ru a/rtl/capture_port.sv b/rtl/capture_port.sv
--- a/rtl/capture_port.sv
+++ b/rtl/capture_port.sv
@@ -26,7 +26,8 @@
   // Status
   output logic         armed,
   output logic         capturing,
-  output logic         capture_valid
+  output logic         capture_valid,
+  output logic         trigger_missed
 );
 
   localparam int STREAM_GROUPS = 9;
@@ -48,6 +49,24 @@
     end
   end
 
+  // Trigger edge
+  // Both registers take the trigger beside the pin register, so an edge needs
+  // a low sample taken after the reset. A gate held high through a reset is
+  // therefore not an edge. The pin register itself now feeds only its scan
+  // chain, since it stays in the layout of the release before.
+  logic trigger_low;
+  logic trigger_edge;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      trigger_low  <= 1'b0;
+      trigger_edge <= 1'b0;
+    end else begin
+      trigger_low  <= !cap_trigger;
+      trigger_edge <= cap_trigger && trigger_low;
+    end
+  end
+
   // Trigger and sample acceptance
   // The pin data registers load only while armed or capturing, so a trigger
   // counts only when the data beside it was loaded too. A trigger in the cycle
@@ -58,7 +77,7 @@
   logic       start;
   logic       accept;
 
-  assign start  = armed && pin_loaded && trigger_pin;
+  assign start  = armed && pin_loaded && trigger_edge;
   assign accept = (accepting || start) && valid_pin;
 
   // The capture bus toggles in every cycle while a capture is rarely armed, so
@@ -208,4 +227,27 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Missed trigger
+  // --------------------------------------------------------------------------
+  // Every edge that starts no capture sets the flag, whatever the reason, and
+  // wins over the clear by an accepted ARM in the same cycle. An ARM accepted
+  // in the cycle in which an edge starts a capture reaches the capture port
+  // one cycle later and abandons that capture, so it sets the flag as well.
+  // ARM is refused while capturing, so only that ARM can meet accepting at 1.
+  logic capture_starts;
+  logic capture_abandoned;
+
+  assign capture_starts    = start && !(arm || disarm || capture_clear);
+  assign capture_abandoned = arm && accepting;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      trigger_missed <= 1'b0;
+    else if ((trigger_edge && !capture_starts) || capture_abandoned)
+      trigger_missed <= 1'b1;
+    else if (arm)
+      trigger_missed <= 1'b0;
+  end
+
 endmodule
diff -ru a/rtl/dpd_adapt.sv b/rtl/dpd_adapt.sv
--- a/rtl/dpd_adapt.sv
+++ b/rtl/dpd_adapt.sv
@@ -159,6 +159,7 @@
   logic        armed;
   logic        capturing;
   logic        capture_valid;
+  logic        trigger_missed;
   logic        update;
   logic [8:0]  fit_mask;
   logic        update_clear;
@@ -206,6 +207,7 @@
     .armed                    (armed),
     .capturing                (capturing),
     .capture_valid            (capture_valid),
+    .trigger_missed           (trigger_missed),
     .update                   (update),
     .fit_mask                 (fit_mask),
     .update_clear             (update_clear),
@@ -260,7 +262,8 @@
     .capture_data    (capture_data),
     .armed           (armed),
     .capturing       (capturing),
-    .capture_valid   (capture_valid)
+    .capture_valid   (capture_valid),
+    .trigger_missed  (trigger_missed)
   );
 
   logic         sample_read;
diff -ru a/rtl/engine_registers.sv b/rtl/engine_registers.sv
--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -23,6 +23,7 @@
   input  logic        armed,
   input  logic        capturing,
   input  logic        capture_valid,
+  input  logic        trigger_missed,
 
   // Update
   output logic        update,
@@ -95,7 +96,7 @@
   logic [15:0] sets_sent;
   logic [31:0] status;
 
-  assign status = {21'd0, contents_lost, bist_done, bist_busy, active_bank, streaming,
+  assign status = {20'd0, trigger_missed, contents_lost, bist_done, bist_busy, active_bank, streaming,
                    commit_pending, update_done, update_busy, capture_valid, capturing, armed};
 
   logic [31:0] register_rdata;
