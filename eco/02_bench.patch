--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
       "+test=forward",
       "+test=align_d0",
       "+test=align_d32",
-      "+test=align_d63",
+      "+test=enable_capture",
       "+test=secant",
       "+test=muted",
       "+test=swap",
--- a/tb/dpd_reference.sv
+++ b/tb/dpd_reference.sv
@@ -448,6 +448,20 @@
     end
   endtask
 
+  // Error code of a capture, 0 when good. ENABLE low in any cycle from the one after the
+  // capture strobe to the end of the capture gives 7, after the stream causes.
+  function automatic int capture_error(input bit obs_reset, input bit gap, input bit timeout, input bit enable_low);
+    if (obs_reset)
+      return 4;
+    if (gap)
+      return 5;
+    if (timeout)
+      return 6;
+    if (enable_low)
+      return 7;
+    return 0;
+  endfunction
+
   // Whole iteration on xr and y; the update lands only without an error
   task automatic iterate();
     bins_fixed = 0;
--- a/tb/dolerite_dpd_tb.sv
+++ b/tb/dolerite_dpd_tb.sv
@@ -49,6 +49,10 @@
   localparam int KIND_MAYBE = 2;
   localparam int KIND_ZERO = 3;
 
+  // The capture ends about 6,430 cycles after its strobe at the latest. The runs change
+  // ENABLE thousands of cycles away from that end, so the bench need not know it exactly.
+  localparam int CAPTURE_END = 6500;
+
   localparam int X_RING = 131072;
   localparam int OBS_RING = 16384;
 
@@ -182,6 +186,8 @@
   bit iteration_open;
   int irq_rise_cycle;
   logic irq_last;
+  bit enable_low_seen;
+  bit forward_blind;
 
   // Forward expectations, indexed by output cycle
   logic [31:0] expect_data [0:31];
@@ -319,6 +325,8 @@
     iteration_open = 1'b0;
     irq_rise_cycle = 0;
     irq_last = 1'b0;
+    enable_low_seen = 1'b0;
+    forward_blind = 1'b0;
     for (int i = 0; i < 32; i++) begin
       expect_data[i] = '0;
       expect_valid[i] = 1'b0;
@@ -617,11 +625,17 @@
     x_ring[cycle % X_RING] = valid ? sample : 32'h0;
     u_ref.forward(valid ? sample : 32'h0, strobe, result, swapped);
 
+    // ENABLE as the core holds it, from the cycle after the capture strobe to the end of the capture
+    if (iteration_open && !u_ref.enable && capture_taken && cycle > capture_cycle && cycle - capture_cycle < CAPTURE_END)
+      enable_low_seen = 1'b1;
+
     // Expectation for cycle + 14
     if (core_rst_n !== 1'b1)
       kind = KIND_ZERO;
     else if (cycle <= core_reset_high_cycle + 4)
       kind = KIND_MAYBE;
+    else if (forward_blind)
+      kind = KIND_SKIP;
     else
       kind = KIND_EXACT;
     slot = (cycle + LATENCY) & 31;
@@ -1108,13 +1122,18 @@
 
   // Start one iteration and return once START was taken
   task automatic start_iteration();
+    start_with_enable(reg_value[1][0]);
+  endtask
+
+  task automatic start_with_enable(input bit enable);
     bit taken;
     wait_after_strobe();
     strobe_hold = 1'b1;
     capture_taken = 1'b0;
-    reg_write(ADDR_CTRL, {23'h0, 1'b1, 7'h0, reg_value[1][0]}, 4'hF, EXPECT_OK, taken);
+    reg_write(ADDR_CTRL, {23'h0, 1'b1, 7'h0, enable}, 4'hF, EXPECT_OK, taken);
     expect_event(IRQ_READY);
     expect_event(IRQ_ERROR);
+    enable_low_seen = 1'b0;
     iteration_open = 1'b1;
     capture_armed = 1'b1;
     strobe_hold = 1'b0;
@@ -1311,6 +1330,9 @@
     if (expected_error == 6 && (latency < 8192 || latency > 8192 + 100))
       fail($sformatf("observation timeout signalled %0d cycles after the capture strobe, expected 8,192 plus the crossing",
                      latency));
+    if (expected_error == 7 && latency > CAPTURE_END + 100)
+      fail($sformatf("ERROR interrupt %0d cycles after the capture strobe, error 7 must end the iteration with the capture",
+                     latency));
 
     read_irq_status(bits);
     if (bits !== 3'b100)
@@ -1345,12 +1367,27 @@
     iteration_do_swap = 1'b0;
   end
 
+  // ENABLE low after the capture strobe and before the end of the capture turns the
+  // iteration into error 7, unless a stream cause comes first
   always begin
+    int check;
+    int expected;
     wait (iteration_go);
-    case (iteration_check)
+    check = iteration_check;
+    expected = iteration_expected_error;
+    if (check != CHECK_SWAP) begin
+      while (!(capture_taken && cycle - capture_cycle >= CAPTURE_END))
+        @(negedge core_clk);
+      if (enable_low_seen) begin
+        check = CHECK_STREAM_ERROR;
+        expected = u_ref.capture_error(expected == 4, expected == 5, expected == 6, 1'b1);
+        $display("ENABLE was low during the capture: error %0d expected", expected);
+      end
+    end
+    case (check)
       CHECK_SWAP: swap_checks();
-      CHECK_STREAM_ERROR: stream_error_checks(iteration_expected_error);
-      default: iteration_checks(iteration_expected_error, iteration_do_swap);
+      CHECK_STREAM_ERROR: stream_error_checks(expected);
+      default: iteration_checks(expected, iteration_do_swap);
     endcase
     iteration_go = 1'b0;
   end
@@ -1392,6 +1429,56 @@
     finish_iteration(expected_error, 1'b1);
   endtask
 
+  // Observation reset while the capture stores samples
+  task automatic run_obs_reset_error();
+    start_iteration();
+    while (!capture_taken)
+      @(negedge core_clk);
+    wait_core(2000);
+    @(negedge obs_clk);
+    obs_rst_n = 1'b0;
+    repeat (6) @(negedge obs_clk);
+    obs_rst_n = 1'b1;
+    iteration_check = CHECK_STREAM_ERROR;
+    iteration_expected_error = 4;
+    iteration_go = 1'b1;
+    wait (!iteration_go);
+  endtask
+
+  // ENABLE written under traffic. The core cycle in which it lands is not known to the
+  // bench, so the outputs of the samples around the write go unchecked.
+  task automatic enable_write(input bit value);
+    forward_blind = 1'b1;
+    write_ok(ADDR_CTRL, {31'h0, value});
+    wait_core(LATENCY + 8);
+    forward_blind = 1'b0;
+  endtask
+
+  task automatic wait_after_capture(input int cycles);
+    while (!(capture_taken && cycle - capture_cycle >= cycles))
+      @(negedge core_clk);
+  endtask
+
+  // Every table entry, written with the stream paused. The other tables differ from bin to
+  // bin on taps 0 and 1, so that a wrong bin or half shows at the output.
+  task automatic write_tables(input bit identity);
+    int saved;
+    logic [31:0] tap0;
+    logic [31:0] tap1;
+    saved = traffic;
+    traffic = TRAFFIC_IDLE;
+    wait_core(8);
+    for (int b = 0; b < 64; b++) begin
+      tap0 = identity ? 32'h0000_4000 : {16'(492 + 4 * b), 16'(15565 - 30 * b)};
+      tap1 = identity ? 32'h0 : {16'(164 - 2 * b), 16'(-328 + 3 * b)};
+      write_ok(ADDR_TABLE + 12'(4 * b), tap0);
+      write_ok(ADDR_TABLE + 12'h100 + 12'(4 * b), tap1);
+      write_ok(ADDR_TABLE + 12'h200 + 12'(4 * b), 32'h0);
+    end
+    wait_core(8);
+    traffic = saved;
+  endtask
+
   // Scenarios
 
   task automatic test_workload();
@@ -1483,7 +1570,7 @@
     pa_quarter_delay = quarter;
     pa_loop_delay = 100 - target_lag;
     frame_period = 2400;
-    write_ok(ADDR_CTRL, (target_lag == 63) ? 32'h0 : 32'h1);
+    write_ok(ADDR_CTRL, 32'h1);
     traffic = TRAFFIC_STREAM;
     wait_core(50);
     run_iteration(0);
@@ -1491,9 +1578,10 @@
       fail($sformatf("lag %0d, the loop delay aims at %0d", u_ref.lag, target_lag));
 
     // A constant sample through a loop gain of exactly 1 + j ties every lag and phase, so d and p
-    // are 0, and G is exact, with nothing left over in either division
+    // are 0, and G is exact, with nothing left over in either division. The identity tables
+    // send the sample unchanged, and ENABLE stays high for the capture.
     if (target_lag == 0) begin
-      quiet_write(ADDR_CTRL, 32'h0);
+      write_tables(1'b1);
       fixed_sample = 32'h0000_2000;
       traffic = TRAFFIC_FIXED;
       pa_mode = 4;
@@ -1508,7 +1596,6 @@
 
     // A true lag of 65, just outside the window
     if (target_lag == 63) begin
-      quiet_write(ADDR_CTRL, 32'h1);
       wait_core(2000);
       pa_loop_delay = 35;
       run_iteration(-1);
@@ -2098,7 +2185,9 @@
     traffic = TRAFFIC_GAPS;
     wait_core(1000);
 
-    // ENERGY_FLOOR above any energy: error 1 after the search
+    // ENERGY_FLOOR above any energy: error 1 after the search. ENABLE is set first, over the
+    // identity tables that the core reset left, so the capture is good.
+    write_ok(ADDR_CTRL, 32'h1);
     traffic = TRAFFIC_STREAM;
     frame_period = 1800;
     write_ok(ADDR_ENERGY_FLOOR, 32'hFFFF_FFFF);
@@ -2137,12 +2226,98 @@
     wait_core(2000);
   endtask
 
+  task automatic test_enable_capture();
+    // d at 63 and a true lag of 65 first
+    test_align(63, 0);
+    pa_loop_delay = 40;
+    write_tables(1'b0);
+
+    // ENABLE low throughout, over other tables. The tables stay as they were, and no strobe swaps.
+    quiet_write(ADDR_CTRL, 32'h0);
+    run_stream_error(7);
+    enable_write(1'b1);
+    wait_core(3 * frame_period);
+
+    // The next iteration starts from the secant state of the earlier ones
+    run_iteration(0);
+    if (u_ref.bins_secant == 0)
+      fail("no secant step after the failed capture, so the kept secant state is not seen");
+
+    // ENABLE cleared during the capture
+    start_iteration();
+    wait_after_capture(3000);
+    enable_write(1'b0);
+    finish_iteration(7, 1'b1);
+    enable_write(1'b1);
+    run_iteration(0);
+
+    // ENABLE low for a moment between START and the capture strobe changes nothing that the
+    // capture holds, so the iteration learns and swaps as usual
+    start_iteration();
+    enable_write(1'b0);
+    enable_write(1'b1);
+    if (capture_taken)
+      fail("the capture strobe came before ENABLE was set again");
+    finish_iteration(0, 1'b1);
+
+    // ENABLE low for about a hundred cycles at the start of the capture
+    start_iteration();
+    while (!capture_taken)
+      @(negedge core_clk);
+    enable_write(1'b0);
+    enable_write(1'b1);
+    if (cycle - capture_cycle > 1000)
+      fail($sformatf("ENABLE set again %0d cycles after the capture strobe", cycle - capture_cycle));
+    finish_iteration(7, 1'b1);
+
+    // ENABLE set during the capture
+    quiet_write(ADDR_CTRL, 32'h0);
+    start_iteration();
+    wait_after_capture(3000);
+    enable_write(1'b1);
+    finish_iteration(7, 1'b1);
+    run_iteration(0);
+
+    // The stream causes come before ENABLE low
+    quiet_write(ADDR_CTRL, 32'h0);
+    tx_gap_on[0] = 1'b1;
+    tx_gap_offset[0] = 3000;
+    run_stream_error(5);
+    obs_stop_on = 1'b1;
+    obs_stop_offset = 120 + 1800;
+    run_stream_error(6);
+    pa_stopped = 1'b0;
+    wait_core(200);
+    run_obs_reset_error();
+
+    // One CTRL write of 0x101 from ENABLE low starts a clean capture. The outputs around the
+    // write go unchecked, as for any ENABLE write under traffic.
+    forward_blind = 1'b1;
+    start_with_enable(1'b1);
+    wait_core(LATENCY + 8);
+    forward_blind = 1'b0;
+    finish_iteration(0, 1'b1);
+
+    // ENABLE changed in the search and in the update, and low over READY and the swap. The
+    // iteration completes, and the new tables show once ENABLE is set again.
+    start_iteration();
+    wait_after_capture(12000);
+    enable_write(1'b0);
+    wait_after_capture(30000);
+    enable_write(1'b1);
+    wait_after_capture(50000);
+    enable_write(1'b0);
+    finish_iteration(0, 1'b1);
+    enable_write(1'b1);
+    wait_core(2 * frame_period);
+  endtask
+
   // Main sequence with its watchdog
 
   initial begin
     int limit_us;
     wait_core(2);
-    limit_us = 400;
+    limit_us = (test_name == "enable_capture") ? 900 : 400;
     fork
       begin
         #(limit_us * 1000.0);
@@ -2157,6 +2332,7 @@
       "align_d0": test_align(0, 0);
       "align_d32": test_align(32, 1);
       "align_d63": test_align(63, 0);
+      "enable_capture": test_enable_capture();
       "secant": test_secant();
       "muted": test_muted();
       "swap": test_swap();
