diff --git a/rtl/kvc_move_gen.sv b/rtl/kvc_move_gen.sv
--- a/rtl/kvc_move_gen.sv
+++ b/rtl/kvc_move_gen.sv
@@ -3,6 +3,7 @@ module kvc_move_gen
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   // descriptor queue head
   input  logic                 q_valid,
diff --git a/rtl/kvc_top.sv b/rtl/kvc_top.sv
--- a/rtl/kvc_top.sv
+++ b/rtl/kvc_top.sv
@@ -367,6 +367,7 @@ module kvc_top
   kvc_move_gen u_move_gen (
     .clk           (clk),
     .rst_n         (unit_rst_n[RST_MOVE]),
+    .scan_en       (scan_en),
     .q_valid       (q_valid),
     .q_data        (q_data),
     .q_ready       (q_ready),
