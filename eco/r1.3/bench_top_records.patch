diff -ru a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -71,5 +71,6 @@
   `include "kvc_tb_age.svh"
   `include "kvc_tb_wait.svh"
   `include "kvc_tb_fills.svh"
+  `include "kvc_tb_records.svh"
 
 endmodule
diff -ru a/tb/kvc_tb_records.svh b/tb/kvc_tb_records.svh
--- /dev/null
+++ b/tb/kvc_tb_records.svh
@@ -0,0 +1,66 @@
+// an accept must not wait for fills younger than its last word, even where they sit in the fill
+// records of a bank at the moment its older fill is written. Lane b reads sub-bank 0 of bank b in
+// every cycle, so each fill of that sub-bank is written only once it has waited its limit, four
+// cycles after the one ahead of it. The older fill and three younger ones take four records of
+// bank b in a row; the pad shifts them by one, so every record holds a younger fill in some case.
+
+task automatic fill_records_case(int seq, int bank, int pad, int younger, output longint wait_cycles);
+  longint words;
+  longint last_word;
+
+  /*verilator unroll_disable*/
+  for (int i = 0; i < pad; i++)
+    put_fill(224 + bank, 1);
+  drain();
+
+  stream_floor = 128;
+  stream_beat = 0;
+  stream_on[bank] = 1;
+  tick(20);
+
+  // the older fill goes with the accept's second word, the younger ones after its last
+  arm_fill(0, pkt_pushed + 1, 160 + bank, 0);
+  send_accept(seq, 64, 0, bits_range(0, 3), bits_range(0, 3));
+  words = pkt_pushed;
+  /*verilator unroll_disable*/
+  for (int i = 0; i < younger; i++)
+    arm_fill(0, words, 164 + bank + 4 * i, 2 * (i % 4));
+  send_read(1);
+  wait_transfers(words);
+  last_word = cyc;
+  wait_transfers(words + 1);
+  wait_cycles = cyc - last_word;
+  $display("%0d INFO accept %0d behind an older fill of bank %0d with %0d younger fills (pad %0d): next word %0d cycles after its last word",
+           cyc, seq, bank, younger, pad, wait_cycles);
+
+  stream_on[bank] = 0;
+  stream_floor = 0;
+  stream_beat = -1;
+  drain();
+  readback(0, 4);
+  readback(160, 32);
+  readback(224, 4);
+  drain();
+endtask
+
+task automatic test_fill_records();
+  longint alone;
+  longint behind;
+
+  quiet_settings();
+  /*verilator unroll_disable*/
+  for (int b = 0; b < 4; b++) begin
+    fill_records_case(160 + 3 * b, b, 0, 0, alone);
+    // an accept of 4 moves with no wait releases pkt_in at L + 9, so the next word follows at L + 10
+    if (alone <= 10)
+      fail($sformatf("bench: the older fill of bank %0d did not hold the accept (next word %0d cycles after its last)",
+                     b, alone));
+    /*verilator unroll_disable*/
+    for (int pad = 0; pad < 2; pad++) begin
+      fill_records_case(161 + 3 * b + pad, b, pad, 3, behind);
+      if (behind > alone)
+        fail($sformatf("younger fills in the records of bank %0d held an accept %0d cycles longer behind an older fill",
+                       b, behind - alone));
+    end
+  end
+endtask
diff -ru a/tb/kvc_tb_tests.svh b/tb/kvc_tb_tests.svh
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -1635,6 +1635,7 @@
     "hazards": begin
       test_hazards();
       test_younger_fills();
+      test_fill_records();
     end
     "age_limit": test_age_limit();
     "wait_limits": test_wait_limits();
