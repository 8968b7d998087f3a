--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -61,7 +61,7 @@
   endfunction
 
   task automatic finish();
-    if (netlist) $display("xcheck: test_scan_out not checked, %b at the end", test_scan_out);
+    $display("xcheck: test_scan_out is %b at the end", test_scan_out);
     $display("xcheck: %0d register reads, %0d unknown samples", reads, unknowns);
     if (failures.size() == 0) begin
       $display("xcheck: RESULT PASS case=%s", case_name);
@@ -81,16 +81,15 @@
     if (unknowns == 1) fail($sformatf("unknown_output_%s", name));
   endfunction
 
-  // Check the outputs on every edge of their own clock. In the netlist each
-  // test_scan_out bit is the Q of the last flop of its chain, which may have
-  // no reset, so a netlist run (+netlist) leaves test_scan_out unchecked.
+  // Check the outputs on every edge of their own clock. test_scan_out is
+  // checked on the netlist too, where test_mode low holds it at 0.
   always @(posedge clk_core) begin
     core_edges++;
     sample("evt_valid", 64'(evt_valid), $isunknown(evt_valid));
     sample("evt_data", evt_data, $isunknown(evt_data));
     sample("test_bist_done", 64'(test_bist_done), $isunknown(test_bist_done));
     sample("test_bist_fail", 64'(test_bist_fail), $isunknown(test_bist_fail));
-    if (!netlist) sample("test_scan_out", 64'(test_scan_out), $isunknown(test_scan_out));
+    sample("test_scan_out", 64'(test_scan_out), $isunknown(test_scan_out));
   end
 
   always @(posedge pclk) begin
