--- a/tb/windhover_bha_tb.sv
+++ b/tb/windhover_bha_tb.sv
@@ -422,6 +422,17 @@
   end
 
   // ---------------------------------------------------------------------
+  // Scan outputs
+  // ---------------------------------------------------------------------
+
+  // test_scan_out is 8'h00 whenever test_mode is low, in reset too. Check
+  // it from the first edge, since the gating holds no state, and on the
+  // rising edge, because the bench lowers test_mode on the falling one.
+  always @(posedge clk_core)
+    if (!test_mode && test_scan_out !== 8'h00)
+      fail($sformatf("test_scan_out %h with test_mode low", test_scan_out));
+
+  // ---------------------------------------------------------------------
   // APB
   // ---------------------------------------------------------------------
 
