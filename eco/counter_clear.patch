diff -ru a/rtl/rfc_regs.sv b/rtl/rfc_regs.sv
--- a/rtl/rfc_regs.sv
+++ b/rtl/rfc_regs.sv
@@ -137,7 +137,7 @@
     // ------------------------------------------------------------------------
     // Error counters
     // ------------------------------------------------------------------------
-    // A write clears the counter and loses an increment of the same cycle.
+    // A write clears the counter but keeps an increment of the same cycle.
     logic [1:0]  count_step [5];
     logic [15:0] count      [5];
 
@@ -157,8 +157,10 @@
         assign value_sum = {1'b0, value} + {15'd0, count_step[k]};
 
         always_ff @(posedge clk) begin
-            if (rst | write_count[k]) begin
+            if (rst) begin
                 value <= 16'd0;
+            end else if (write_count[k]) begin
+                value <= 16'(count_step[k]);
             end else if (value_sum[16]) begin
                 value <= 16'hFFFF;
             end else begin
