diff -ru a/rtl/prach_ahb_regs.sv b/rtl/prach_ahb_regs.sv
--- a/rtl/prach_ahb_regs.sv
+++ b/rtl/prach_ahb_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] ADDR_DETECTIONS = 10'h00C;
 
   localparam logic [31:0] ID_VALUE      = 32'h5052_4143;
-  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd1, 8'(LANES)};
+  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd2, 8'(LANES)};
 
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
diff -ru a/rtl/prach_config_cdc.sv b/rtl/prach_config_cdc.sv
--- a/rtl/prach_config_cdc.sv
+++ b/rtl/prach_config_cdc.sv
@@ -74,6 +74,9 @@
             state             <= START_ACKNOWLEDGE;
             start_acknowledge <= ~ahb_reset;
           end
+          else if (ahb_reset) begin
+            state <= START_DISCARD;
+          end
         end
         START_ACKNOWLEDGE: begin
           if (!start_request_sync || ahb_reset) begin
@@ -93,7 +96,9 @@
     end
   end
 
-  assign arm_request = state == START_ARMING;
+  // An AHB reset drops a capture that still waits for its arm, because the
+  // AHB side has forgotten the start and would take the next one as its own.
+  assign arm_request = (state == START_ARMING) & ~ahb_reset;
 
   // Held configuration, stable on the AHB side while the request is up
   always_ff @(posedge clk) begin
