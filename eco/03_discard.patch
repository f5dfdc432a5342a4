--- a/rtl/adapt_ctrl.sv
+++ b/rtl/adapt_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic        rst_n,
 
   input  logic        sync_start_req,
+  input  logic        sync_discard,
   output logic        ctrl_start_ack,
   output logic        ctrl_start_refused,
 
@@ -131,10 +132,16 @@
 
   // Start and finish conditions
   logic start_accept;
+  logic wait_ends;
   logic capture_begin;
   logic gain_failed;
 
   assign start_accept = sync_start_req && (state == IDLE) && tt_init_done;
+
+  // The wait ends at the swap, or at a discard taken while UPDATE_READY is set. A discard
+  // and the swap pulse in one cycle end it as the swap alone does. The tables clear their
+  // pending bits on the fall of UPDATE_READY.
+  assign wait_ends = tt_swapped || (sync_discard && ctrl_update_ready);
   assign capture_begin = fwd_strobe_s1 && ctrl_capture_arm;
   assign snap_idle = !snap_on && !first_valid && !second_valid && !ctrl_snap_we;
 
@@ -197,7 +204,7 @@
         end
       end
       READY: begin
-        if (tt_swapped) begin
+        if (wait_ends) begin
           state_next = IDLE;
         end
       end
@@ -366,7 +373,7 @@
       ctrl_busy <= (state_next != IDLE);
       ctrl_update_ready <= (state == READY) && (state_next == READY);
       ctrl_ev_ready <= (state == UPDATE) && (state_next == READY);
-      ctrl_ev_swapped <= (state == READY) && (state_next == IDLE);
+      ctrl_ev_swapped <= tt_swapped;
       ctrl_ev_error <= (state != IDLE) && (state_next == IDLE) && (state != READY);
       if (state == CAPTURE && capture_finished && capture_failed) begin
         ctrl_error_code <= capture_error_code;
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -38,6 +38,7 @@
   output logic [15:0] cfg_gain_max,
 
   output logic        sync_start_req,
+  output logic        sync_discard,
   input  logic        ctrl_start_ack,
   input  logic        ctrl_start_refused,
   output logic        sync_tbl_req,
@@ -262,8 +263,8 @@
   // the APB side has forgotten it.
   assign apb_still_up = !apb_was_down && apb_up_core;
 
-  // From START to the swap or an error, ENV_SHIFT and the tables are refused, so that the
-  // capture, the snapshot and the residual pass all see the same bins and coefficients.
+  // From START to the swap, a discard or an error, ENV_SHIFT and the tables are refused, so
+  // that the capture, the snapshot and the residual pass all see the same bins and coefficients.
   assign env_shift_write = (regs_req_kind == KIND_REG) && (regs_req_index == INDEX_ENV_SHIFT);
   assign locked = ctrl_busy && ((regs_req_kind == KIND_TABLE) || env_shift_write);
   assign refused = !tt_init_done || locked;
@@ -382,6 +383,10 @@
   logic [REG_COUNT-1:0] restore;
 
   assign reg_write = take && !refused && (regs_req_kind == KIND_REG);
+
+  // CTRL.DISCARD goes with the CTRL write that carries it, in the cycle that ENABLE's copy is
+  // written. A write that also sets START is a START request and discards nothing.
+  assign sync_discard = reg_write && (regs_req_index == INDEX_CTRL) && regs_req_data[9];
   assign start_taken = (core_state == CORE_START) && ctrl_start_ack && !ctrl_start_refused;
 
   always_comb begin
--- a/rtl/dolerite_dpd.sv
+++ b/rtl/dolerite_dpd.sv
@@ -95,6 +95,7 @@
   logic [5:0]  sync_tbl_bin;
   logic [31:0] sync_tbl_data;
   logic        sync_start_req;
+  logic        sync_discard;
 
   // Adaptation control
   logic        ctrl_start_ack;
@@ -423,6 +424,7 @@
     .clk                 (core_clk),
     .rst_n               (core_rst_sync_n),
     .sync_start_req      (sync_start_req),
+    .sync_discard        (sync_discard),
     .ctrl_start_ack      (ctrl_start_ack),
     .ctrl_start_refused  (ctrl_start_refused),
     .ctrl_busy           (ctrl_busy),
@@ -559,6 +561,7 @@
     .cfg_gain_min       (cfg_gain_min),
     .cfg_gain_max       (cfg_gain_max),
     .sync_start_req     (sync_start_req),
+    .sync_discard       (sync_discard),
     .ctrl_start_ack     (ctrl_start_ack),
     .ctrl_start_refused (ctrl_start_refused),
     .sync_tbl_req       (sync_tbl_req),
--- a/rtl/tap_tables.sv
+++ b/rtl/tap_tables.sv
@@ -107,6 +107,8 @@
   logic [63:0] pending [3];
   logic        swap_now;
   logic        override;
+  logic        swap_pending_q;
+  logic        discard_clear;
 
   // The swap pulse blocks a second strobe in the next cycle, before the
   // controller has dropped ctrl_swap_pending. ctrl_swap_pending must rise two
@@ -115,6 +117,14 @@
   assign swap_now = fwd_strobe_s7 & ctrl_swap_pending & ~tt_swapped;
   assign override = ~cfg_enable | ~tt_init_done;
 
+  // A fall of ctrl_swap_pending without a swap is a discarded update: every pending bit
+  // clears a cycle later, which no strobe can swap in between.
+  always_ff @(posedge clk) begin
+    swap_pending_q <= ctrl_swap_pending;
+  end
+
+  assign discard_clear = swap_pending_q & ~ctrl_swap_pending;
+
   always_ff @(posedge clk) begin
     for (int m = 0; m < 3; m++) begin
       address_s7[m] <= fwd_addr_s6[6*m +: 6];
@@ -224,6 +234,8 @@
         if (swap_now) begin
           active[m] <= active[m] ^ pending[m];
           pending[m] <= '0;
+        end else if (discard_clear) begin
+          pending[m] <= '0;
         end
         if (upd_hit[m]) begin
           pending[m][update_bin] <= 1'b1;
