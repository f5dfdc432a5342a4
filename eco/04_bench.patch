--- a/tb/dpd_reference.sv
+++ b/tb/dpd_reference.sv
@@ -150,6 +150,27 @@
     return table_half[m][b][active[m][b]];
   endfunction
 
+  // Swap of the pending bins
+  task automatic swap();
+    for (int m = 0; m < 3; m++) begin
+      for (int b = 0; b < 64; b++) begin
+        active[m][b] = active[m][b] ^ pending[m][b];
+        pending[m][b] = 1'b0;
+      end
+    end
+    swap_armed = 1'b0;
+  endtask
+
+  // Discarded update: the shadow halves keep its values, but no bin is pending. The secant
+  // state stays as the update left it, so F equals F_prev in every bin that it touched.
+  task automatic discard();
+    for (int m = 0; m < 3; m++) begin
+      for (int b = 0; b < 64; b++)
+        pending[m][b] = 1'b0;
+    end
+    swap_armed = 1'b0;
+  endtask
+
   // One forward sample: returns the output for this input and reports a swap
   task automatic forward(input logic [31:0] sample, input bit strobe, output logic [31:0] result, output bit swapped);
     longint sum_i;
@@ -169,13 +190,7 @@
 
     swapped = 1'b0;
     if (strobe && swap_armed) begin
-      for (int m = 0; m < 3; m++) begin
-        for (int b = 0; b < 64; b++) begin
-          active[m][b] = active[m][b] ^ pending[m][b];
-          pending[m][b] = 1'b0;
-        end
-      end
-      swap_armed = 1'b0;
+      swap();
       swapped = 1'b1;
     end
 
--- a/tb/dolerite_dpd_tb.sv
+++ b/tb/dolerite_dpd_tb.sv
@@ -177,6 +177,7 @@
   bit strobe_request;
   int last_strobe_cycle;
   int strobe_count;
+  int strobe_at_cycle;
 
   // Iteration bookkeeping
   bit capture_armed;
@@ -189,6 +190,13 @@
   bit enable_low_seen;
   bit forward_blind;
 
+  // Outputs recorded around a discard, and the core cycles from the start of a CTRL write at
+  // a fixed phase to the first output that shows its ENABLE
+  localparam int WINDOW_SPAN = 96;
+  logic [31:0] window_output [0:WINDOW_SPAN-1];
+  int          window_first;
+  int          enable_landing;
+
   // Forward expectations, indexed by output cycle
   logic [31:0] expect_data [0:31];
   bit          expect_valid [0:31];
@@ -318,6 +326,9 @@
     strobe_request = 1'b0;
     last_strobe_cycle = -100000;
     strobe_count = 0;
+    strobe_at_cycle = -1;
+    window_first = -100000;
+    enable_landing = 0;
     capture_armed = 1'b0;
     capture_taken = 1'b0;
     capture_cycle = 0;
@@ -490,10 +501,13 @@
 
     if (first_valid_in >= 0 && first_valid_out < 0 && tx_out_tvalid === 1'b1)
       first_valid_out = cycle;
+
+    if (cycle >= window_first && cycle < window_first + WINDOW_SPAN)
+      window_output[cycle - window_first] = (tx_out_tvalid === 1'b1) ? tx_out_tdata : 32'hx;
   endtask
 
   function automatic bit strobe_due();
-    if (strobe_request)
+    if (strobe_request || cycle == strobe_at_cycle)
       return 1'b1;
     if (frame_period == 0 || strobe_hold)
       return 1'b0;
@@ -818,6 +832,11 @@
     reg_value[index] = merged;
     if (index == 4)
       irq_settle = apb_cycle + 4;
+
+    // DISCARD ends a pending update that the model holds. A write that also sets START is a
+    // START, and a write without byte 1 carries neither.
+    if (index == 1 && strobe[1] && data[9] && !data[8] && u_ref.swap_armed)
+      u_ref.discard();
     set_core_copy(index, merged);
     core_stale[index] = 1'b0;
   endtask
@@ -1126,11 +1145,15 @@
   endtask
 
   task automatic start_with_enable(input bit enable);
+    start_with_data({23'h0, 1'b1, 7'h0, enable});
+  endtask
+
+  task automatic start_with_data(input logic [31:0] data);
     bit taken;
     wait_after_strobe();
     strobe_hold = 1'b1;
     capture_taken = 1'b0;
-    reg_write(ADDR_CTRL, {23'h0, 1'b1, 7'h0, enable}, 4'hF, EXPECT_OK, taken);
+    reg_write(ADDR_CTRL, data, 4'hF, EXPECT_OK, taken);
     expect_event(IRQ_READY);
     expect_event(IRQ_ERROR);
     enable_low_seen = 1'b0;
@@ -2312,12 +2335,287 @@
     wait_core(2 * frame_period);
   endtask
 
+  // Discard of a pending update
+
+  // One iteration up to UPDATE_READY, with the strobes held from its capture strobe on
+  task automatic run_to_ready();
+    if (frame_period == 0) begin
+      frame_period = 2400;
+      strobe_base = cycle;
+    end
+    start_iteration();
+    while (!capture_taken)
+      @(negedge core_clk);
+    frame_period = 0;
+    finish_iteration(0, 1'b0);
+  endtask
+
+  // After an accepted discard the block is idle without error or interrupt cause, and
+  // the results are those of READY
+  task automatic discard_checks();
+    logic [2:0] bits;
+    wait_apb(20);
+    check_status(STATUS_INIT_DONE, 32'hFF);
+    read_irq_status(bits);
+    if (bits !== 3'b000)
+      fail($sformatf("IRQ_STATUS %b after a discard", bits));
+    check_reg(ADDR_RESULT_LAG);
+    check_reg(ADDR_RESULT_GAIN);
+    check_reg(ADDR_RESULT_PEAK);
+    check_reg(ADDR_CTRL);
+  endtask
+
+  // A constant sample in a pending bin that gives three different outputs: through the old
+  // table, through the new one and with ENABLE low
+  task automatic pick_window_sample(output logic [31:0] sample, output logic [31:0] old_output,
+                                    output logic [31:0] new_output);
+    bit found;
+    found = 1'b0;
+    for (int b = 63; b >= 0; b--) begin
+      sample = u_ref.sample_in_bin(b);
+      u_ref.boundary_outputs(sample, old_output, new_output);
+      if (u_ref.pending[0][b] && old_output != new_output && old_output != sample && new_output != sample) begin
+        found = 1'b1;
+        break;
+      end
+    end
+    if (!found)
+      fail("no pending bin tells the old table, the new one and ENABLE low apart");
+  endtask
+
+  // Wait for an apb_clk falling edge at a fixed phase of core_clk. A CTRL write started
+  // there reaches the core a fixed number of core cycles later, because no clock edge of
+  // the crossing falls near the other clock's.
+  task automatic wait_write_phase();
+    real position;
+    do begin
+      @(negedge apb_clk);
+      position = $realtime / (2.0 * core_half);
+      position = position - real'($rtoi(position));
+    end while (position < 0.2 || position >= 0.3);
+  endtask
+
+  // Outputs of the window after a CTRL write that clears ENABLE: the old table, then from the
+  // strobe's sample the new table if the swap happened, then the sample itself from the
+  // first output with ENABLE low, which is returned
+  task automatic window_checks(input logic [31:0] sample, input logic [31:0] old_output, input logic [31:0] new_output,
+                               input int strobe_output, input bit swapped, output int enable_output);
+    logic [31:0] expected;
+    int at;
+    enable_output = -1;
+    for (int i = 0; i < WINDOW_SPAN; i++) begin
+      if (window_output[i] === sample) begin
+        enable_output = window_first + i;
+        break;
+      end
+    end
+    if (enable_output < 0) begin
+      fail("ENABLE low never shows at tx_out in the window of the write");
+      return;
+    end
+    for (int i = 0; i < WINDOW_SPAN; i++) begin
+      at = window_first + i;
+      if (at >= enable_output)
+        expected = sample;
+      else if (swapped && strobe_output >= 0 && at >= strobe_output)
+        expected = new_output;
+      else
+        expected = old_output;
+      if (window_output[i] !== expected) begin
+        fail($sformatf("tx_out_tdata %h at output %0d of the discard window, expected %h (strobe sample at %0d, ENABLE low from %0d, swap %b)",
+                       window_output[i], i, expected, strobe_output - window_first, enable_output - window_first, swapped));
+        break;
+      end
+    end
+  endtask
+
+  // A CTRL write of DISCARD with ENABLE low near the swapping strobe. The strobe is placed so
+  // that its sample leaves offset outputs before the first output with ENABLE low. ENABLE and
+  // DISCARD land in one core cycle and the swap acts on the strobe's sample, so at offset 0 the
+  // discard lands a cycle before the swap and wins, at 1 it lands in the swap's cycle and at 2
+  // a cycle after, and the swap wins. Which of the two happened is read from IRQ_STATUS, and
+  // tx_out must agree, in the window and once ENABLE is set again.
+  task automatic discard_race(input int offset);
+    logic [31:0] sample;
+    logic [31:0] old_output;
+    logic [31:0] new_output;
+    logic [2:0]  bits;
+    int          start;
+    int          strobe_output;
+    int          enable_output;
+    bit          swapped;
+    string       winner;
+
+    run_to_ready();
+    pick_window_sample(sample, old_output, new_output);
+    fixed_sample = sample;
+    traffic = TRAFFIC_FIXED;
+    wait_core(LATENCY + 8);
+
+    // The model swaps or discards once the outcome is known
+    expect_event(IRQ_SWAPPED);
+    u_ref.swap_armed = 1'b0;
+    forward_blind = 1'b1;
+    wait_write_phase();
+    start = cycle;
+    strobe_output = start + enable_landing - offset;
+    strobe_at_cycle = strobe_output - LATENCY;
+    window_first = strobe_output - 16;
+    if (strobe_at_cycle <= cycle + 1)
+      fail("the race strobe would be due before the write starts");
+    apb_aligned = 1'b1;
+    write_ok(ADDR_CTRL, 32'h200);
+    while (cycle < window_first + WINDOW_SPAN)
+      @(negedge core_clk);
+    strobe_at_cycle = -1;
+
+    wait_apb(20);
+    read_irq_status(bits);
+    swapped = bits[IRQ_SWAPPED];
+    clear_irq(bits);
+    forget_event(IRQ_SWAPPED);
+    check_status(STATUS_INIT_DONE, 32'hFF);
+    if (swapped)
+      u_ref.swap();
+    else
+      u_ref.discard();
+    window_checks(sample, old_output, new_output, strobe_output, swapped, enable_output);
+    winner = swapped ? "swap" : "discard";
+    $display("discard race: ENABLE low from %0d outputs after the strobe's sample (aimed at %0d), the %s won",
+             enable_output - strobe_output, offset, winner);
+    if (enable_output - strobe_output != offset)
+      fail($sformatf("the race write landed %0d cycles from its aim", enable_output - strobe_output - offset));
+    if (swapped != (enable_output > strobe_output))
+      fail($sformatf("the %s won with ENABLE low from %0d outputs after the strobe's sample", winner,
+                     enable_output - strobe_output));
+
+    // The table that won stays on air through later strobes
+    forward_blind = 1'b0;
+    frame_period = 2400;
+    strobe_base = cycle;
+    traffic = TRAFFIC_STREAM;
+    enable_write(1'b1);
+    wait_core(2 * frame_period);
+  endtask
+
+  task automatic test_discard();
+    bit          taken;
+    logic [31:0] sample;
+    logic [31:0] old_output;
+    logic [31:0] new_output;
+    int          start;
+    int          enable_output;
+
+    quiet_write(ADDR_ENV_SHIFT, 32'd23);
+    traffic = TRAFFIC_STREAM;
+    frame_period = 2400;
+    strobe_base = cycle;
+    wait_core(50);
+
+    // In the wait, START with DISCARD is a refused START, DISCARD without its byte strobe is
+    // not written, and bit 9 of another register is no discard
+    run_to_ready();
+    reg_write(ADDR_CTRL, 32'h301, 4'hF, EXPECT_ERROR, taken);
+    reg_write(ADDR_CTRL, 32'h201, 4'h1, EXPECT_OK, taken);
+    write_ok(ADDR_ALPHA, 32'h6200);
+    check_status(STATUS_BUSY | STATUS_READY | STATUS_INIT_DONE, 32'hFF);
+
+    // DISCARD in the wait. A constant sample in a changed bin then crosses a strobe, and the
+    // old table stays on air through later strobes.
+    pick_window_sample(sample, old_output, new_output);
+    write_ok(ADDR_CTRL, 32'h201);
+    discard_checks();
+    $display("discard in the wait: bin of sample %h keeps %h, the discarded update gave %h", sample, old_output,
+             new_output);
+    fixed_sample = sample;
+    traffic = TRAFFIC_FIXED;
+    wait_core(10);
+    strobe_request = 1'b1;
+    wait_core(LATENCY + 10);
+    traffic = TRAFFIC_STREAM;
+    frame_period = 2400;
+    strobe_base = cycle;
+    wait_core(3 * frame_period);
+
+    // START is the next write, with DISCARD set, which a START ignores. At a lower amplitude
+    // the next update touches fewer bins, all of them touched by the discarded one, so each
+    // takes the fixed step with F equal to F_prev. DISCARD in the capture, the search and the
+    // update does nothing. The update starts about 48,500 cycles after the capture strobe, and
+    // its 87 bins here take about 2,300 cycles.
+    amplitude = 64;
+    start_with_data(32'h301);
+    wait_after_capture(3000);
+    write_ok(ADDR_CTRL, 32'h201);
+    wait_after_capture(20000);
+    write_ok(ADDR_CTRL, 32'h201);
+    wait_after_capture(48800);
+    write_ok(ADDR_CTRL, 32'h201);
+    wait_after_capture(49800);
+    write_ok(ADDR_CTRL, 32'h201);
+    if (irq === 1'b1)
+      fail("READY came before the discards meant for the update");
+    finish_iteration(0, 1'b1);
+    if (u_ref.bins_secant != 0 || u_ref.bins_frozen == 0)
+      fail($sformatf("after a discard %0d bins took the secant step and %0d the fixed step with F equal to F_prev",
+                     u_ref.bins_secant, u_ref.bins_frozen));
+
+    // The swapped table holds the fixed steps, and the bins that only the discarded update
+    // touched keep their old coefficients
+    amplitude = 200;
+    wait_core(2 * frame_period);
+
+    // DISCARD with ENABLE low in one write. Started at a fixed phase, the write also measures
+    // how many core cycles after its start ENABLE shows at tx_out.
+    run_to_ready();
+    pick_window_sample(sample, old_output, new_output);
+    fixed_sample = sample;
+    traffic = TRAFFIC_FIXED;
+    wait_core(LATENCY + 8);
+    forward_blind = 1'b1;
+    wait_write_phase();
+    start = cycle;
+    window_first = start + 1;
+    apb_aligned = 1'b1;
+    write_ok(ADDR_CTRL, 32'h200);
+    while (cycle < window_first + WINDOW_SPAN)
+      @(negedge core_clk);
+    forward_blind = 1'b0;
+    window_checks(sample, old_output, new_output, -1, 1'b0, enable_output);
+    enable_landing = enable_output - start;
+    $display("ENABLE shows at tx_out %0d core cycles after the start of its write", enable_landing);
+    discard_checks();
+
+    // Strobes with ENABLE low, then a table write and a shift write, both taken after the
+    // discard. With ENABLE set again the old table, with that entry, is on air.
+    traffic = TRAFFIC_STREAM;
+    frame_period = 2400;
+    strobe_base = cycle;
+    passthrough_window(2 * frame_period);
+    quiet_write(ADDR_TABLE + 12'h0F8, 32'h0300_3400);
+    quiet_write(ADDR_ENV_SHIFT, 32'd22);
+    check_reg(ADDR_ENV_SHIFT);
+    quiet_write(ADDR_CTRL, 32'h1);
+    wait_core(2 * frame_period);
+
+    // DISCARD a cycle before the swap, in its cycle and a cycle after
+    for (int offset = 0; offset <= 2; offset++)
+      discard_race(offset);
+
+    // DISCARD written to byte 1 alone keeps ENABLE, and the old table stays on air
+    run_to_ready();
+    reg_write(ADDR_CTRL, 32'h200, 4'h2, EXPECT_OK, taken);
+    discard_checks();
+    frame_period = 2400;
+    strobe_base = cycle;
+    wait_core(2 * frame_period);
+  endtask
+
   // Main sequence with its watchdog
 
   initial begin
     int limit_us;
     wait_core(2);
-    limit_us = (test_name == "enable_capture") ? 900 : 400;
+    limit_us = (test_name == "enable_capture") ? 900 : (test_name == "swap") ? 700 : 400;
     fork
       begin
         #(limit_us * 1000.0);
@@ -2335,7 +2633,10 @@
       "enable_capture": test_enable_capture();
       "secant": test_secant();
       "muted": test_muted();
-      "swap": test_swap();
+      "swap": begin
+        test_swap();
+        test_discard();
+      end
       "backtoback": test_backtoback();
       "resets_core": test_resets_core();
       "resets_obs_apb": test_resets_obs_apb();
