diff --git a/rtl/adapt_ctrl.sv b/rtl/adapt_ctrl.sv
index d1de603..30917b8 100644
--- a/rtl/adapt_ctrl.sv
+++ b/rtl/adapt_ctrl.sv
@@ -2,8 +2,8 @@
 // strobe starts the observation capture and the coefficient snapshot. The units then run
 // one after the other (search, gain, residual, update), each on its own gated clock, and
 // the finished iteration waits with UPDATE_READY until the swap at a frame strobe. An
-// observation reset, a gap in either stream or a late observation capture ends the
-// iteration after the capture with an error.
+// observation reset, a gap in either stream, a late observation capture or CTRL.ENABLE low
+// during the capture ends the iteration after the capture with an error.
 module adapt_ctrl (
   input  logic        clk,
   input  logic        rst_n,
@@ -40,6 +40,7 @@ module adapt_ctrl (
   output logic        ctrl_residual_start,
   output logic        ctrl_update_start,
 
+  input  logic        cfg_enable,
   input  logic        tt_init_done,
   input  logic        tt_swapped,
   input  logic [95:0] tt_active_s8,
@@ -81,6 +82,7 @@ module adapt_ctrl (
   localparam logic [3:0] OBS_RESET_CODE = 4'd4;
   localparam logic [3:0] GAP_CODE = 4'd5;
   localparam logic [3:0] TIMEOUT_CODE = 4'd6;
+  localparam logic [3:0] BYPASS_CODE = 4'd7;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -103,6 +105,7 @@ module adapt_ctrl (
   logic obs_error_seen;
   logic gap_seen;
   logic timeout_seen;
+  logic bypass_seen;
   logic obs_late;
   logic capture_finished;
   logic capture_failed;
@@ -138,7 +141,7 @@ module adapt_ctrl (
   // After a capture error we still wait for the reference capture and the snapshot,
   // so that the banks are quiet before another START can arm them.
   assign capture_finished = ref_done_seen && obs_finished && snap_idle;
-  assign capture_failed = obs_error_seen || gap_seen || timeout_seen;
+  assign capture_failed = obs_error_seen || gap_seen || timeout_seen || bypass_seen;
   assign gain_failed = gain_done && gain_error;
 
   // The capture strobe is taken from stage 1 directly, because ref_capture_start is
@@ -269,6 +272,21 @@ module adapt_ctrl (
     end
   end
 
+  // The capture must be transmitted through the table from end to end, because the
+  // snapshot holds the table's coefficients and the update is computed against them.
+  // ENABLE low in any cycle from the one after the capture strobe to the end of the
+  // capture marks the iteration. The captured samples pass the table from five cycles
+  // after the strobe, so ENABLE may still change between START and the strobe, and a
+  // CTRL write that sets ENABLE with START, which lands a cycle or two after START is
+  // taken, starts a clean capture.
+  always_ff @(posedge clk) begin
+    if (!rst_n || capture_begin) begin
+      bypass_seen <= 1'b0;
+    end else if (state == CAPTURE) begin
+      bypass_seen <= bypass_seen || !cfg_enable;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ctrl_obs_abort <= 1'b0;
@@ -282,8 +300,10 @@ module adapt_ctrl (
       capture_error_code = OBS_RESET_CODE;
     end else if (gap_seen) begin
       capture_error_code = GAP_CODE;
-    end else begin
+    end else if (timeout_seen) begin
       capture_error_code = TIMEOUT_CODE;
+    end else begin
+      capture_error_code = BYPASS_CODE;
     end
   end
 
diff --git a/rtl/dolerite_dpd.sv b/rtl/dolerite_dpd.sv
index 1de1daf..67a34d2 100644
--- a/rtl/dolerite_dpd.sv
+++ b/rtl/dolerite_dpd.sv
@@ -450,6 +450,7 @@ module dolerite_dpd #(
     .ctrl_stream_start   (ctrl_stream_start),
     .ctrl_residual_start (ctrl_residual_start),
     .ctrl_update_start   (ctrl_update_start),
+    .cfg_enable          (cfg_enable),
     .tt_init_done        (tt_init_done),
     .tt_swapped          (tt_swapped),
     .tt_active_s8        (tt_active_s8),
