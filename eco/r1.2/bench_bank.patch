--- a/tb/kvc_bank_tb.sv
+++ b/tb/kvc_bank_tb.sv
@@ -767,11 +767,12 @@
   endfunction
 
   // outputs that the bank's reset has cleared by now
-  function automatic void judge_reset();
+  function automatic void judge_reset(string when = "in reset");
     if (mv_refuse !== 1'b0 || wr_credit !== 1'b0 || req_credit !== 1'b0 || rsp_valid !== 1'b0 ||
         mvo_valid !== 1'b0 || err_valid !== 1'b0 || err_fill !== 1'b0 || err_slot !== 6'd0 || err_beat !== 3'd0)
-      fail($sformatf("outputs in reset: mv_refuse %b wr_credit %b req_credit %b rsp_valid %b mvo_valid %b err %b %b %0d %0d",
-                     mv_refuse, wr_credit, req_credit, rsp_valid, mvo_valid, err_valid, err_fill, err_slot, err_beat));
+      fail($sformatf("outputs %s: mv_refuse %b wr_credit %b req_credit %b rsp_valid %b mvo_valid %b err %b %b %0d %0d",
+                     when, mv_refuse, wr_credit, req_credit, rsp_valid, mvo_valid, err_valid, err_fill, err_slot,
+                     err_beat));
   endfunction
 
   // monitors, at the rising edge
@@ -815,7 +816,9 @@
         err_fill_held = 1'b0;
         err_slot_held = '0;
         err_beat_held = '0;
-      end
+      end else if (cyc > 4 && rst_n === 1'b1)
+        // released, with nothing sent since: the first edge out of reset loads only cleared state
+        judge_reset("right after the reset");
     end
     if (cyc > WATCHDOG) begin
       fail($sformatf("watchdog: %0d cycles", WATCHDOG));
@@ -1310,6 +1313,32 @@
     settle();
   endtask
 
+  // parity errors on move writes to slots that differ in bit 4, back to back and apart, so each
+  // report is judged in its own cycle and held until the next
+  task automatic parity_slots();
+    int slots [10] = '{16, 15, 47, 48, 31, 32, 63, 0, 20, 43};
+    int gaps [10] = '{0, 1, 1, 5, 1, 3, 1, 6, 2, 1};
+    int reports;
+    longint at;
+    settle();
+    reports = parity_errors;
+    at = cyc + 2;
+    /*verilator unroll_disable*/
+    foreach (slots[i]) begin
+      write_t item = move_write_of(pick(2));
+      int bit_index = pick(32);
+      at += gaps[i];
+      item.slot = slots[i];
+      item.par[bit_index] = ~item.par[bit_index];
+      item.bad = 1;
+      directed_write[at] = item;
+    end
+    tick(40);
+    settle();
+    if (parity_errors - reports != 10)
+      fail($sformatf("%0d of 10 directed parity errors reported", parity_errors - reports));
+  endtask
+
   function automatic void show_rows();
     $display("%0d INFO grant table rows met: aged alone %0d, aged with a move write %0d, new on the read's sub-bank %0d and %0d, new on the other %0d and %0d",
              cyc, rows[0], rows[1], rows[2], rows[3], rows[4], rows[5]);
@@ -1474,6 +1503,9 @@
       if (swept_ages[a] == 0)
         fail($sformatf("age %0d never met an attention read at the head", a));
 
+    // parity error reports by slot
+    parity_slots();
+
     // full request buffer and full skid buffer
     full_request_buffer();
     full_skid();
