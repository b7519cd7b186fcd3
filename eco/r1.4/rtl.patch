diff -ruN a/rtl/kvc_config.sv b/rtl/kvc_config.sv
--- a/rtl/kvc_config.sv
+++ b/rtl/kvc_config.sv
@@ -17,7 +17,8 @@
   input  logic [2:0]  parity_errors,
   input  logic        move_pending,
   input  logic [7:0]  queue_occupancy,
-  output logic        parity_report_enable
+  output logic        parity_report_enable,
+  output logic        overrun_report_enable
 );
 
   logic [15:0] parity_total;
@@ -29,10 +30,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parity_report_enable <= 1'b1;
+      overrun_report_enable <= 1'b1;
       parity_total <= '0;
     end else begin
       if (write_valid & (write_addr == REG_CTRL)) begin
         parity_report_enable <= write_data[0];
+        overrun_report_enable <= write_data[1];
       end
       if (write_valid & (write_addr == REG_PARITY_ERRORS)) begin
         parity_total <= '0;
@@ -48,7 +51,7 @@
   always_comb begin
     read_known = 1'b1;
     case (read_addr)
-      REG_CTRL: read_data = {31'd0, parity_report_enable};
+      REG_CTRL: read_data = {30'd0, overrun_report_enable, parity_report_enable};
       REG_FREE_COUNT: read_data = {23'd0, free_count};
       REG_PARITY_ERRORS: read_data = {16'd0, parity_total};
       REG_STATUS: read_data = {16'd0, queue_occupancy, 7'd0, move_pending};
diff -ruN a/rtl/kvc_report.sv b/rtl/kvc_report.sv
--- a/rtl/kvc_report.sv
+++ b/rtl/kvc_report.sv
@@ -31,6 +31,7 @@
   input  logic            overrun_valid,
   input  logic [7:0]      overrun_slot,
   input  logic [2:0]      overrun_beat,
+  input  logic            overrun_report_enable,
 
   // write bus parity errors of the banks
   input  logic [3:0]      bank_error,
@@ -94,7 +95,8 @@
   logic            out_clk;
 
   // order of report events, several may arrive in one cycle
-  assign overrun_take = overrun_valid & (~overrun_pending | (finish & (source == SOURCE_OVERRUN)));
+  assign overrun_take = overrun_valid & overrun_report_enable
+                      & (~overrun_pending | (finish & (source == SOURCE_OVERRUN)));
   assign push_count = 2'(free_push) + 2'(overrun_take) + 2'(decode_push);
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/kvc_top.sv b/rtl/kvc_top.sv
--- a/rtl/kvc_top.sv
+++ b/rtl/kvc_top.sv
@@ -190,6 +190,7 @@
   logic [2:0]           overrun_beat;
   logic [2:0]           parity_errors;
   logic                 parity_report_enable;
+  logic                 overrun_report_enable;
 
   // fill path
   logic                 fill_out_valid;
@@ -524,7 +525,8 @@
     .parity_errors        (parity_errors),
     .move_pending         (move_busy | remap_busy | (queue_occupancy != 8'd0)),
     .queue_occupancy      (queue_occupancy),
-    .parity_report_enable (parity_report_enable)
+    .parity_report_enable (parity_report_enable),
+    .overrun_report_enable (overrun_report_enable)
   );
 
   kvc_report u_report (
@@ -550,6 +552,7 @@
     .overrun_valid        (overrun_valid),
     .overrun_slot         (overrun_slot),
     .overrun_beat         (overrun_beat),
+    .overrun_report_enable (overrun_report_enable),
     .bank_error           (err_valid),
     .bank_error_fill      (err_fill),
     .bank_error_slot      (err_slot),
