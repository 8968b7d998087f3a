--- a/rtl/whb_ctrl.sv
+++ b/rtl/whb_ctrl.sv
@@ -72,6 +72,7 @@
   input  logic        search_done_pulse,
   input  logic        bist_done_pulse,
   input  logic        overflow_pulse,
+  input  logic        detect_pulse,
   output logic        irq_core
 );
 
@@ -81,7 +82,7 @@
   localparam logic [15:0] ID_DESIGN = 16'h5748;
   localparam logic [7:0]  ID_MAJOR = 8'h00;
   localparam logic [3:0]  ID_BASE_REVISION = 4'h0;
-  localparam logic [3:0]  ID_METAL_REVISION = 4'h1;
+  localparam logic [3:0]  ID_METAL_REVISION = 4'h2;
 
   logic [3:0] metal_revision;
 
@@ -157,8 +158,8 @@
   assign mapped      = word < 14'h0010 || sel_ref || sel_records || sel_sigs || sel_sched;
 
   // Configuration registers
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_enable;
   logic [2:0]  detcfg;
   logic [15:0] min_pairs_field;
   logic        contents_lost;
@@ -208,7 +209,7 @@
         corr_enable <= reg_wdata[1];
       end
       if (sel_irq_en) begin
-        irq_enable <= reg_wdata[4:0];
+        irq_enable <= reg_wdata[5:0];
       end
       if (sel_thresh) begin
         threshold <= reg_wdata[19:0];
@@ -248,9 +249,9 @@
   end
 
   // Interrupt status, where a new event wins over a clear
-  logic [4:0] irq_set;
+  logic [5:0] irq_set;
 
-  assign irq_set = {overflow_pulse, bist_done_pulse, search_done_pulse, drop_pulse, bank_ready_pulse};
+  assign irq_set = {detect_pulse, overflow_pulse, bist_done_pulse, search_done_pulse, drop_pulse, bank_ready_pulse};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -258,7 +259,7 @@
       contents_lost <= 1'b0;
       irq_core      <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~(clear_irq ? reg_wdata[4:0] : 5'd0)) | irq_set;
+      irq_status <= (irq_status & ~(clear_irq ? reg_wdata[5:0] : 6'd0)) | irq_set;
       if (bist_done_pulse) begin
         contents_lost <= 1'b1;
       end else if (local_write && sel_command && reg_wdata[4]) begin
@@ -278,8 +279,8 @@
       sel_ctrl:    local_rdata = {30'd0, corr_enable, enable};
       sel_status:  local_rdata = {23'd0, flush_pending, contents_lost, bist_fail, bist_done,
                                   bist_busy, read_bank, read_held, schedule_valid, search_busy};
-      sel_irq_st:  local_rdata = {27'd0, irq_status};
-      sel_irq_en:  local_rdata = {27'd0, irq_enable};
+      sel_irq_st:  local_rdata = {26'd0, irq_status};
+      sel_irq_en:  local_rdata = {26'd0, irq_enable};
       sel_thresh:  local_rdata = {12'd0, threshold};
       sel_detcfg:  local_rdata = {29'd0, detcfg};
       sel_srchcfg: local_rdata = {min_pairs_field, tolerance};
--- a/rtl/windhover_bha.sv
+++ b/rtl/windhover_bha.sv
@@ -231,6 +231,7 @@
     .search_done_pulse (search_done_pulse),
     .bist_done_pulse   (bist_done_pulse),
     .overflow_pulse    (overflow_pulse),
+    .detect_pulse      (det_valid),
     .irq_core          (irq_core)
   );
 
