diff -ru a/tb/kvc_tb_tests.svh b/tb/kvc_tb_tests.svh
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -232,6 +232,9 @@
           if (round == 2 && phase == PHASE_RUN && credits != 4)
             fail($sformatf("the source holds %0d fill credits with no fill in flight", credits));
         end else begin
+          // a junk accept cut off by the end of the traffic holds its window until a first word ends it
+          if (frame_state == 1 && packet_queue.size() == 0 && armed_words.size() == 0)
+            send_read(0);
           if (cyc - start > drain_limit)
             fatal($sformatf("stimulus or expected responses still pending after %0d cycles", drain_limit));
           tick();
