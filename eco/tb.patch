diff -ru a/tb/prach_tb.sv b/tb/prach_tb.sv
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -40,6 +40,10 @@
     forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
   end
 
+  // Checks whose outcome release 1.4 changed carry this prefix in their
+  // messages, so that a failure on the earlier RTL can be told apart
+  localparam string CHANGED = "release 1.4 expectation: ";
+
   function automatic void fail(input string message);
     errors++;
     $display("[%0t] ERROR: %s", $time, message);
@@ -243,6 +247,8 @@
   int            held_rises = 0;
   realtime       result_last_time = 0.0;
   realtime       request_edge_time = 0.0;
+  string         beat_expectation = "";
+  realtime       reset_fall_time = 0.0;
   realtime       sample_edge_time = 0.0;
   bit            request_pending = 1'b0;
 
@@ -266,12 +272,15 @@
       endcase
     end
 
+    // A fall of rst_n in this very time step reaches the ports a few delta
+    // cycles later, through the reset synchronizer, so it is judged at the
+    // next falling edge
     if (checks_on) begin
       if ($isunknown(spec_tready)) fail("spec_tready is unknown");
       if ($isunknown(res_tvalid)) fail("res_tvalid is unknown");
       if (res_tvalid === 1'b1 && $isunknown(res_tdata)) fail($sformatf("res_tdata is unknown while valid: %h", res_tdata));
-      if (rst_n === 1'b0 && spec_tready !== 1'b0) fail("spec_tready is high while rst_n is asserted");
-      if (rst_n === 1'b0 && res_tvalid !== 1'b0) fail("res_tvalid is high while rst_n is asserted");
+      if (rst_n === 1'b0 && reset_fall_time < $realtime && spec_tready !== 1'b0) fail("spec_tready is high while rst_n is asserted");
+      if (rst_n === 1'b0 && reset_fall_time < $realtime && res_tvalid !== 1'b0) fail("res_tvalid is high while rst_n is asserted");
       if (stream_forbid && spec_tready !== 1'b0) fail("spec_tready is high while the block is paused");
     end
   end
@@ -312,10 +321,10 @@
       result_last_cycle = cycle;
       result_last_time  = $realtime;
       if (expected.size() == 0) begin
-        fail($sformatf("unexpected result beat %s", describe(res_tdata)));
+        fail({beat_expectation, $sformatf("unexpected result beat %s", describe(res_tdata))});
       end
       else begin
-        if (res_tdata !== expected[0]) fail($sformatf("result beat %s, expected %s", describe(res_tdata), describe(expected[0])));
+        if (res_tdata !== expected[0]) fail({beat_expectation, $sformatf("result beat %s, expected %s", describe(res_tdata), describe(expected[0]))});
         void'(expected.pop_front());
       end
     end
@@ -823,8 +832,6 @@
   // Resets
   // ===========================================================================
 
-  realtime       reset_fall_time = 0.0;
-
   task automatic core_reset(input logic level);
     rst_n = level;
     if (!level) begin
@@ -1704,6 +1711,7 @@
 
   bit            start_at_release = 1'b0;
   bit            start_caught = 1'b0;
+  bit            g2_trial = 1'b0;
 
   // A START not yet complete when hresetn falls
   function automatic bit start_pending();
@@ -1717,6 +1725,7 @@
     #(random_real(test_state, 0.0, 0.85) * clk_period);
     start_caught = (variant != RESET_CORE) && start_pending();
     if (variant != RESET_AHB) core_reset(1'b0);
+    if (g2_trial) $display("BENCH MARK g2_case %0t", $realtime);
     if (variant != RESET_CORE) ahb_reset(1'b0);
     #(RESET_MIN_NS);
     rst_n   = 1'b1;
@@ -1978,6 +1987,7 @@
     logic [31:0] status;
     longint      start_cycle;
     int          start_window;
+    int          arm_cycles;
     int          done_window;
     int          trials;
     int          offset;
@@ -2006,7 +2016,8 @@
         finish_bench();
       end
     end
-    start_window = int'(cycle - start_cycle) + int'(4.0 * HCLK_PERIOD / clk_period) + 4;
+    arm_cycles   = int'(cycle - start_cycle);
+    start_window = arm_cycles + int'(4.0 * HCLK_PERIOD / clk_period) + 4;
     ahb_run();
     send_occasion(0, 0);
     finish_sweep("reset_cdc: first sweep");
@@ -2028,6 +2039,14 @@
           tick(1);
           if (spec_tready === 1'b1) armed_before = 1'b1;
         end
+        // Marks an AHB reset that can fall after the capture window and up to
+        // the arm, where release 1.4 changed the outcome. The arm is taken two
+        // or three cycles before spec_tready is seen, and the AHB reset flag
+        // two edges after hresetn falls, so such a fall lies 4 or 5 cycles
+        // before the clean sweep's spec_tready. A cycle either side is marked
+        // as well for the jitter of the START crossing.
+        g2_trial = (variant == RESET_AHB) && offset >= arm_cycles - 6 && offset <= arm_cycles - 3;
+
         // After an AHB reset alone, START again with the reset values at once
         start_at_release = (variant == RESET_AHB);
         minimum_reset(variant);
@@ -2087,6 +2106,8 @@
             end
           end
         endcase
+        if (g2_trial) $display("BENCH MARK g2_end %0t", $realtime);
+        g2_trial = 1'b0;
         write_reg(REG_STATUS, ST_STICKY);
 
         // Recovery, then the DONE crossing
@@ -2175,7 +2196,7 @@
     ahb_read(REG_DETECTIONS);
     ahb_run();
     if (ahb_data[0] !== ID_VALUE)      fail($sformatf("ID reads 0x%08h", ahb_data[0]));
-    if (ahb_data[1] !== VERSION_VALUE) fail($sformatf("VERSION reads 0x%08h", ahb_data[1]));
+    if (ahb_data[1] !== VERSION_VALUE) fail($sformatf("%sVERSION reads 0x%08h, expected 0x%08h", CHANGED, ahb_data[1], VERSION_VALUE));
     if (ahb_data[2] !== 32'h0)         fail($sformatf("CTRL reads 0x%08h after reset", ahb_data[2]));
     if (ahb_data[3] !== 32'h0)         fail($sformatf("STATUS reads 0x%08h after reset", ahb_data[3]));
     if (ahb_data[4] !== 32'h1)         fail($sformatf("REPS reads 0x%08h after reset", ahb_data[4]));
@@ -2219,7 +2240,7 @@
     if (ahb_data[15] !== 32'hF)         fail($sformatf("TAG reads 0x%08h after writing ones", ahb_data[15]));
     if (ahb_data[16] !== 32'h6)         fail($sformatf("CTRL reads 0x%08h after writing ones without START", ahb_data[16]));
     if (ahb_data[17] !== ID_VALUE)      fail($sformatf("ID reads 0x%08h after a write", ahb_data[17]));
-    if (ahb_data[18] !== VERSION_VALUE) fail($sformatf("VERSION reads 0x%08h after a write", ahb_data[18]));
+    if (ahb_data[18] !== VERSION_VALUE) fail($sformatf("%sVERSION reads 0x%08h after a write, expected 0x%08h", CHANGED, ahb_data[18], VERSION_VALUE));
     if (ahb_data[19] !== 32'h0)         fail($sformatf("PERF_CORR reads 0x%08h after a write", ahb_data[19]));
     if (ahb_data[20] !== 32'h0)         fail($sformatf("STATUS reads 0x%08h after writing ones elsewhere", ahb_data[20]));
     if (ahb_irq !== 1'b0) fail("ahb_irq is high with IRQ_EN and no status bit");
@@ -2755,6 +2776,8 @@
     int            trials;
     model_config_t first;
     model_config_t second;
+    logic [31:0]   status;
+    int            waited;
 
     watchdog = 60000;
 
@@ -2799,44 +2822,75 @@
     // START A captured while res_tready holds the arm
     first  = make_config(2, 40, 1, 13, default_shift(2), 32'h0A00, 1);
     second = make_config(1, 90, 2, 23, default_shift(1), 32'h0800, 2);
-    clear_preambles();
-    add_preamble(40, 2, 3.0, 0.06);
     ready_mode = READY_LOW;
     tick(8);
     cfg = first;
-    compute(BUILD);
-    start_sweep("ahb_reset: START A held by the stall");
-    if (sweep_predicted == 0) fail("ahb_reset: the occasion of START A holds no detection");
+    ahb_data.delete();
+    queue_config();
+    ahb_write(REG_CTRL, ctrl_value(1'b1));
+    ahb_read(REG_STATUS);
+    ahb_run();
+    if ((ahb_data[7] & (ST_CFG_ERR | ST_START_ERR)) != 0) fail($sformatf("ahb_reset: START A refused, STATUS 0x%03h", ahb_data[7]));
 
     // AHB reset well after the core's capture window
     repeat (10) @(posedge hclk);
     tick(1);
     check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START A waiting for the stall");
+    // %t prints in the precision of the timescale, picoseconds
+    $display("BENCH MARK g2_case %0t", $realtime);
     ahb_reset(1'b0);
     repeat (RESET_EDGES + 1) @(posedge hclk);
     tick(1);
     ahb_reset(1'b1);
     repeat (6) @(posedge hclk);
     tick(1);
-    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: after the release, START A still held");
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: after the release");
 
-    // START B is taken up by the arm of START A
+    // START B under the same stall
     cfg = second;
-    ahb_data.delete();
-    queue_config();
-    ahb_write(REG_CTRL, ctrl_value(1'b1));
-    ahb_read(REG_STATUS);
-    ahb_run();
-    if ((ahb_data[7] & (ST_CFG_ERR | ST_START_ERR)) != 0) fail($sformatf("ahb_reset: START B refused, STATUS 0x%03h", ahb_data[7]));
+    clear_preambles();
+    add_preamble(91, 3, 4.0, 0.06);
+    compute(BUILD);
+    start_sweep("ahb_reset: START B after the release");
+    if (sweep_predicted == 0) fail("ahb_reset: the occasion of START B holds no detection");
     tick(40);
     check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START B while the stall holds");
 
-    // A's repetitions, roots and TAG when the stall ends
-    cfg = first;
+    // The capture of START A is gone, so B's one repetition completes the
+    // occasion and the sweep runs on B's roots and TAG
+    beat_expectation = CHANGED;
     send_occasion(0, 0);
     ready_mode = READY_HIGH;
-    finish_sweep("ahb_reset: START B taken up by the arm of START A");
+    waited = 0;
+    while (stream_accepted < occasion_target) begin
+      tick(1);
+      waited++;
+      if (waited > timeout_of(second)) begin
+        fail($sformatf("%sahb_reset: %0d spectrum beats of START B not accepted", CHANGED, occasion_target - stream_accepted));
+        finish_bench();
+      end
+    end
+    tick(200);
+    read_reg(REG_STATUS, status);
+    if ((status & (ST_BUSY | ST_ARMED)) != ST_BUSY) begin
+      fail($sformatf("%sahb_reset: STATUS 0x%03h after the occasion of START B, expected BUSY without ARMED", CHANGED, status));
+      finish_bench();
+    end
+    waited = 0;
+    while (!status[1]) begin
+      tick(8);
+      waited += 8;
+      if (waited > timeout_of(second)) begin
+        fail($sformatf("%sahb_reset: no DONE after the sweep of START B, STATUS 0x%03h, %0d result beats outstanding", CHANGED, status, expected.size()));
+        finish_bench();
+      end
+      read_reg(REG_STATUS, status);
+    end
+    if (expected.size() != 0) fail($sformatf("%sahb_reset: DONE with %0d of the %0d result beats of START B not accepted", CHANGED, expected.size(), sweep_predicted));
+    beat_expectation = "";
+    finish_sweep("ahb_reset: sweep of START B");
     check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: after START B");
+    $display("BENCH MARK g2_end %0t", $realtime);
   endtask
 
   // ===========================================================================
diff -ru a/tb/prach_tb_pkg.sv b/tb/prach_tb_pkg.sv
--- a/tb/prach_tb_pkg.sv
+++ b/tb/prach_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_DETECTIONS = 12'h030;
 
   localparam logic [31:0] ID_VALUE       = 32'h5052_4143;
-  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0102;
+  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0202;
 
   localparam logic [31:0] CTRL_START     = 32'h1;
   localparam logic [31:0] CTRL_PAUSE     = 32'h2;
