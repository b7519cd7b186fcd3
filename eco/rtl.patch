diff -ruN a/rtl/kvc_bank_arbiter.sv b/rtl/kvc_bank_arbiter.sv
--- a/rtl/kvc_bank_arbiter.sv
+++ b/rtl/kvc_bank_arbiter.sv
@@ -4,10 +4,7 @@
 
   input  logic       move_read_valid,
   input  logic       move_read_sub_bank,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // carried with the command so that a starvation limit needs no new pins
   input  logic [3:0] move_age,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic       move_write_valid,
   input  logic       move_write_sub_bank,
@@ -20,11 +17,16 @@
   output logic       fill_grant
 );
 
+  logic move_read_aged;
   logic read_valid;
   logic read_sub_bank;
 
+  // a re-issue (age 4 or more) takes the port ahead of the attention read, so it is never refused
+  assign move_read_aged = move_read_valid & (move_age >= 4'd4);
+
   // reads
-  assign att_grant = att_valid & ~(move_write_valid & (move_write_sub_bank == att_sub_bank));
+  assign att_grant = att_valid & ~move_read_aged
+                   & ~(move_write_valid & (move_write_sub_bank == att_sub_bank));
 
   // the sub-bank test never fires while the top keeps move reads and writes on opposite parities
   assign move_read_grant = move_read_valid & ~att_grant
