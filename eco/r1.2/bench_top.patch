--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -70,5 +70,6 @@
   `include "kvc_tb_tests.svh"
   `include "kvc_tb_age.svh"
   `include "kvc_tb_wait.svh"
+  `include "kvc_tb_fills.svh"
 
 endmodule
--- /dev/null
+++ b/tb/kvc_tb_fills.svh
@@ -0,0 +1,80 @@
+// fills that transfer after an accept's last word are younger than the accept, so its decode
+// waits for none of them
+
+// pkt_in is released at edge L + 5 + n, and no earlier than L + 8, so the next word transfers
+// one edge later
+task automatic fill_after_accept(int seq, int moves, bit with_fills);
+  longint words;
+  longint last_word;
+  longint next_word;
+  int bound = (5 + moves > 8 ? 5 + moves : 8) + 1;
+
+  send_accept(seq, 64, 0, bits_range(0, moves - 1), bits_range(0, moves - 1));
+  words = pkt_pushed;
+  send_read(1);
+  if (with_fills)
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 40; i++)
+      arm_fill(0, words, 160 + i % 4 + 4 * (i / 32), i % 8);
+  wait_transfers(words);
+  last_word = cyc;
+  wait_transfers(words + 1);
+  next_word = cyc;
+  $display("%0d INFO accept of %0d moves%s: next word %0d cycles after its last word (bound %0d)", cyc, moves,
+           with_fills ? ", fills behind it" : "", next_word - last_word, bound);
+  if (next_word - last_word > bound)
+    fail($sformatf("accept of %0d moves%s held pkt_in for %0d cycles after its last word, above %0d", moves,
+                   with_fills ? " with younger fills" : "", next_word - last_word, bound));
+  drain();
+  readback(0, moves);
+  readback(160, 8);
+  drain();
+endtask
+
+// the second accept waits for an older fill of slot 199, which waits for the first accept's move
+// into that slot; younger fills of one bank stream in behind it at full rate and must not extend
+// that wait
+task automatic fill_behind_older(int seq, int younger, int bank, output longint wait_cycles);
+  longint words;
+  longint next_word;
+
+  send_accept(seq, 64, 192, bits_range(0, 7), bits_range(0, 7));
+  arm_fill(0, pkt_pushed, 199, 3);
+  arm_accept(1, fill_pushed + 1, seq + 1, 72, 0, bits_range(0, 3), bits_range(0, 3));
+  arm_word(1, fill_pushed + 1, 1, {4'h4, 8'd1, 52'd0});
+  /*verilator unroll_disable*/
+  for (int i = 0; i < younger; i++)
+    arm_fill(0, pkt_pushed + 3, 160 + bank + 4 * (i / 8), i % 8);
+  words = pkt_pushed + 4;
+  wait_transfers(words);
+  next_word = cyc;
+  wait_free(seq);
+  wait_cycles = next_word - free_edge[seq];
+  $display("%0d INFO accept %0d behind an older fill, %0d younger fills of bank %0d: next word %0d cycles after the free report of accept %0d",
+           cyc, seq + 1, younger, bank, wait_cycles, seq);
+  drain();
+  readback(192, 8);
+  readback(0, 4);
+  readback(160, 32);
+  drain();
+endtask
+
+task automatic test_younger_fills();
+  longint alone;
+  longint behind;
+
+  quiet_settings();
+  fill_after_accept(240, 4, 0);
+  fill_after_accept(241, 4, 1);
+  fill_after_accept(242, 12, 0);
+  fill_after_accept(243, 12, 1);
+
+  fill_behind_older(244, 0, 0, alone);
+  /*verilator unroll_disable*/
+  for (int b = 0; b < 4; b++) begin
+    fill_behind_older(246 + 2 * b, 64, b, behind);
+    if (behind > alone + 1)
+      fail($sformatf("younger fills of bank %0d held an accept %0d cycles longer behind an older fill", b,
+                     behind - alone));
+  end
+endtask
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -1629,7 +1629,10 @@
   case (test_name)
     "workload": test_workload();
     "paths": test_paths();
-    "hazards": test_hazards();
+    "hazards": begin
+      test_hazards();
+      test_younger_fills();
+    end
     "age_limit": test_age_limit();
     "wait_limits": test_wait_limits();
     "resets": test_resets();
