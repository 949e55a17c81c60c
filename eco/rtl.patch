--- a/rtl/prach_ahb_regs.sv
+++ b/rtl/prach_ahb_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] ADDR_DETECTIONS = 10'h00C;
 
   localparam logic [31:0] ID_VALUE      = 32'h5052_4143;
-  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd0, 8'(LANES)};
+  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd1, 8'(LANES)};
 
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
@@ -224,6 +224,7 @@
   logic start_in_flight;
   logic config_valid;
   logic start_refused;
+  logic start_accepted;
 
   prach_sync #(.WIDTH(1)) u_start_acknowledge_sync (
     .clk      (hclk),
@@ -239,7 +240,11 @@
                         (config_q.root_count >= 8'd1) && (config_q.root_count <= 8'd138) &&
                         (config_q.ncs != 8'd1) && (config_q.ncs <= 8'd69);
 
-  assign start_refused = core_busy_sync | start_in_flight | core_reset_sync;
+  // A fall of BUSY can be followed one cycle later by the CORE_RESET of the
+  // same reset, so a START is refused in the first cycle in which BUSY reads
+  // 0. A START written after a read of BUSY 0 is past that cycle.
+  assign start_refused  = core_busy_sync | core_busy_last | start_in_flight | core_reset_sync;
+  assign start_accepted = write_start & config_valid & ~start_refused;
 
   // The request is dropped once acknowledged, or abandoned on a core reset
   always_ff @(posedge hclk) begin
@@ -252,7 +257,7 @@
     else if (start_request && start_acknowledge_sync) begin
       start_request <= 1'b0;
     end
-    else if (write_start && config_valid && !start_refused) begin
+    else if (start_accepted) begin
       start_request <= 1'b1;
     end
   end
@@ -261,7 +266,7 @@
   // over the AHB reset meets every other register behind its reset, but this
   // one has none, so its load waits for the release.
   always_ff @(posedge hclk) begin
-    if (write_start && config_valid && !start_refused && !hrst) begin
+    if (start_accepted && !hrst) begin
       held_config <= config_q;
     end
   end
@@ -277,11 +282,19 @@
   logic mark_error;
   logic abort_flag;
   logic abort_event;
+  logic done_seen;
+  logic busy_awaited;
 
-  assign abort_event = core_reset_sync & ~core_reset_last &
-                       (start_in_flight | core_busy_sync | core_busy_last | core_busy_before);
+  // A core reset after the sweep's own DONE loses nothing, even when
+  // software has cleared DONE since. The acknowledge and BUSY rise on one
+  // clk edge but cross in separate flops, so a reset can end the flight
+  // before BUSY is seen. An accepted START therefore counts until BUSY
+  // reads 1.
+  assign abort_event = core_reset_sync & ~core_reset_last & ~done_seen &
+                       (start_in_flight | busy_awaited | core_busy_sync | core_busy_last | core_busy_before);
 
-  // Sticky bits, write one to clear; a new event wins over the clear
+  // Sticky bits, write one to clear; a new event wins over the clear. An
+  // accepted START clears DONE and ABORT, so that both describe it.
   always_ff @(posedge hclk) begin
     if (hrst) begin
       done_flag    <= 1'b0;
@@ -290,14 +303,18 @@
       length_error <= 1'b0;
       mark_error   <= 1'b0;
       abort_flag   <= 1'b0;
+      done_seen    <= 1'b0;
+      busy_awaited <= 1'b0;
     end
     else begin
-      done_flag    <= done_event | (done_flag & ~(write_status & ahb_hwdata[1]));
+      done_flag    <= done_event | (done_flag & ~(write_status & ahb_hwdata[1]) & ~start_accepted);
       config_error <= (write_start & ~config_valid) | (config_error & ~(write_status & ahb_hwdata[2]));
       start_error  <= (write_start & config_valid & start_refused) | (start_error & ~(write_status & ahb_hwdata[3]));
       length_error <= length_error_event | (length_error & ~(write_status & ahb_hwdata[4]));
       mark_error   <= mark_error_event | (mark_error & ~(write_status & ahb_hwdata[5]));
-      abort_flag   <= abort_event | (abort_flag & ~(write_status & ahb_hwdata[6]));
+      abort_flag   <= abort_event | (abort_flag & ~(write_status & ahb_hwdata[6]) & ~start_accepted);
+      done_seen    <= done_event | (done_seen & ~start_accepted);
+      busy_awaited <= start_accepted | (busy_awaited & ~core_busy_sync & ~core_reset_sync);
     end
   end
 
