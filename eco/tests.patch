--- a/tests/unit/prach_ctrl_tb.sv
+++ b/tests/unit/prach_ctrl_tb.sv
@@ -947,7 +947,7 @@
 
     // Reset values and register access
     check_read(ADDR_ID, 32'h5052_4143);
-    check_read(ADDR_VERSION, {16'd1, 8'd0, 8'(LANES)});
+    check_read(ADDR_VERSION, {16'd1, 8'd1, 8'(LANES)});
     check_read(ADDR_CTRL, 32'd0);
     check_read(ADDR_STATUS, 32'd0);
     check_read(ADDR_REPS, 32'd1);
