diff -ru a/rtl/rfc_regs.sv b/rtl/rfc_regs.sv
--- a/rtl/rfc_regs.sv
+++ b/rtl/rfc_regs.sv
@@ -32,6 +32,7 @@
     input  wire               dropped_inc,
     input  wire  [LANES-1:0]  pivot_inc,
     input  wire               stale_inc,
+    input  wire               stale_flag,
     input  wire               overrun_inc,
 
     output logic              ch_req,
@@ -190,7 +191,7 @@
     assign status_set[2] = missing_inc;
     assign status_set[3] = dropped_inc;
     assign status_set[4] = |pivot_inc;
-    assign status_set[5] = stale_inc;
+    assign status_set[5] = stale_flag;
     assign status_set[6] = overrun_inc;
 
     always_ff @(posedge clk) begin
diff -ru a/rtl/rfc_weight.sv b/rtl/rfc_weight.sv
--- a/rtl/rfc_weight.sv
+++ b/rtl/rfc_weight.sv
@@ -25,7 +25,8 @@
     output logic  [31:0] feq_tdata,
     output logic  [13:0] feq_tuser,
 
-    output logic         stale_inc
+    output logic         stale_inc,
+    output logic         stale_flag
 );
 
     localparam int STALE_AGE = (LANES == 1) ? 2 : 1;
@@ -266,6 +267,15 @@
         end
     end
 
+    // STATUS takes the stale flag one cycle later, from a flop beside this unit
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            stale_flag <= 1'b0;
+        end else begin
+            stale_flag <= stale_inc;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Cycle 5: sum of the three ports
     // ------------------------------------------------------------------------
diff -ru a/rtl/rodeo_rfc.sv b/rtl/rodeo_rfc.sv
--- a/rtl/rodeo_rfc.sv
+++ b/rtl/rodeo_rfc.sv
@@ -129,6 +129,7 @@
     logic         missing_inc;
     logic         dropped_inc;
     logic         stale_inc;
+    logic         stale_flag;
     logic         overrun_inc;
 
     // Register requests
@@ -256,7 +257,8 @@
         .feq_tvalid (feq_tvalid),
         .feq_tdata  (feq_tdata),
         .feq_tuser  (feq_tuser),
-        .stale_inc  (stale_inc)
+        .stale_inc  (stale_inc),
+        .stale_flag (stale_flag)
     );
 
     // ========================================================================
@@ -465,6 +467,7 @@
         .dropped_inc (dropped_inc),
         .pivot_inc   (pivot_inc),
         .stale_inc   (stale_inc),
+        .stale_flag  (stale_flag),
         .overrun_inc (overrun_inc),
         .ch_req      (ch_p1_req),
         .ch_we       (ch_p1_we),
