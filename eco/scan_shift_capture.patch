--- a/tests/scan/scan_shift_tb.sv
+++ b/tests/scan/scan_shift_tb.sv
@@ -29,18 +29,25 @@
   logic        test_bist_start = 1'b0;
   logic        test_bist_done;
   logic        test_bist_fail;
+  logic        clocks_run = 1'b1;
 
   windhover_bha dut (.*);
 
   // Run pclk a quarter period behind clk_core, so that a chain which steps
-  // from a clk_core flop to a pclk flop comes out one bit short.
-  always #(Period / 2) clk_core = ~clk_core;
+  // from a clk_core flop to a pclk flop comes out one bit short. Clearing
+  // clocks_run holds both clocks low from their next edge on.
+  always #(Period / 2) clk_core = clocks_run & ~clk_core;
   initial begin
     #(Period / 4);
-    forever #(Period / 2) pclk = ~pclk;
+    forever #(Period / 2) pclk = clocks_run & ~pclk;
   end
 
-  // Shift a different LFSR sequence into each chain
+  // Shift a different LFSR sequence into each chain. The last OnesCycles
+  // shifts, more than any chain holds, load ones, so that every chain ends
+  // on a 1 when scan enable falls and a gate that follows the scan enable
+  // shows on every port.
+  localparam int OnesCycles = 1100;
+
   initial begin
     int cycles;
     logic [15:0] lfsr [Chains];
@@ -55,7 +62,7 @@
     #(Period / 8);
     for (int cycle = 0; cycle < cycles; cycle++) begin
       for (int chain = 0; chain < Chains; chain++) begin
-        test_scan_in[chain] = lfsr[chain][0];
+        test_scan_in[chain] = cycle < cycles - OnesCycles ? lfsr[chain][0] : 1'b1;
         lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                        lfsr[chain][15:1]};
       end
@@ -64,6 +71,16 @@
       #(Period * 0.675);
     end
     $display("scan_shift: done cycles=%0d", cycles);
+
+    // Stop both clocks after the last shift edge
+    clocks_run = 1'b0;
+    #(Period);
+    $display("scan_shift: stopped scan_en=%b test_mode=%b out %b", test_scan_en, test_mode, test_scan_out);
+
+    // Lower scan enable with test_mode still high
+    test_scan_en = 1'b0;
+    #(Period);
+    $display("scan_shift: capture scan_en=%b test_mode=%b out %b", test_scan_en, test_mode, test_scan_out);
     $finish;
   end
 endmodule
