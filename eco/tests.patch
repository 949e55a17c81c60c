diff -ru a/tests/unit/prach_ahb_regs_tb.sv b/tests/unit/prach_ahb_regs_tb.sv
--- a/tests/unit/prach_ahb_regs_tb.sv
+++ b/tests/unit/prach_ahb_regs_tb.sv
@@ -359,12 +359,12 @@
 
   task automatic test_registers();
     check_reg(ADDR_ID, 32'h5052_4143, "reset values");
-    check_reg(ADDR_VERSION, 32'h0001_0102, "reset values");
+    check_reg(ADDR_VERSION, 32'h0001_0202, "reset values");
     check_status(32'h1FF, ST_CORE_RESET, "reset values, core in reset");
     release_core();
     check_status(32'h1FF, 32'h0, "reset values, core released");
     write_reg(ADDR_VERSION, 32'h0);
-    check_reg(ADDR_VERSION, 32'h0001_0102, "VERSION after a write");
+    check_reg(ADDR_VERSION, 32'h0001_0202, "VERSION after a write");
   endtask
 
   // BUSY falls at the end of a sweep without a reset. START is refused while
diff -ru a/tests/unit/prach_ctrl_tb.sv b/tests/unit/prach_ctrl_tb.sv
--- a/tests/unit/prach_ctrl_tb.sv
+++ b/tests/unit/prach_ctrl_tb.sv
@@ -947,7 +947,7 @@
 
     // Reset values and register access
     check_read(ADDR_ID, 32'h5052_4143);
-    check_read(ADDR_VERSION, {16'd1, 8'd1, 8'(LANES)});
+    check_read(ADDR_VERSION, {16'd1, 8'd2, 8'(LANES)});
     check_read(ADDR_CTRL, 32'd0);
     check_read(ADDR_STATUS, 32'd0);
     check_read(ADDR_REPS, 32'd1);
