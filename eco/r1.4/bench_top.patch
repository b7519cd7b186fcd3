--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -68,6 +68,7 @@
   `include "kvc_tb_model.svh"
   `include "kvc_tb_io.svh"
   `include "kvc_tb_tests.svh"
+  `include "kvc_tb_overrun.svh"
   `include "kvc_tb_age.svh"
   `include "kvc_tb_wait.svh"
   `include "kvc_tb_fills.svh"
--- a/tb/kvc_tb_io.svh
+++ b/tb/kvc_tb_io.svh
@@ -66,6 +66,8 @@
 int report_length;
 int parity_reports;
 int overrun_reports;
+// fills without a credit that CTRL bit 1 may leave without a report
+int gated_overruns;
 
 bit credit_watch;
 int credit_seen;
@@ -291,9 +293,24 @@
       image_unknown(beat_index(item.slot, item.beat));
     else if (!credited) begin
       overrun_t entry;
+      bit may_send = overrun_settled;
+      bit may_drop = !overrun_settled;
+      // a CTRL write whose word transferred before this edge may or may not govern the beat until
+      // the data report of a later CTRL read. A write whose word transfers at this edge is taken
+      // after the fill, so it is not listed yet and the beat meets the old value.
+      /*verilator unroll_disable*/
+      foreach (overrun_writes[i]) begin
+        may_send |= overrun_writes[i];
+        may_drop |= !overrun_writes[i];
+      end
       entry.slot = item.slot;
       entry.beat = item.beat;
-      overrun_queue.push_back(entry);
+      entry.stamp = cyc;
+      entry.optional = may_drop;
+      if (may_drop)
+        gated_overruns++;
+      if (may_send)
+        overrun_queue.push_back(entry);
     end else begin
       edge_fill = 1;
       edge_fill_slot = item.slot;
--- a/tb/kvc_tb_model.svh
+++ b/tb/kvc_tb_model.svh
@@ -272,6 +272,7 @@
 logic [31:0] slot_entry [256];
 bit slot_known [256];
 bit ctrl_enable;
+bit overrun_enable;
 longint parity_clear_edge;
 longint parity_edges [$];
 
@@ -287,10 +288,18 @@
 typedef struct {
   int slot;
   int beat;
+  longint stamp;
+  bit optional;
 } overrun_t;
 
 overrun_t overrun_queue [$];
 
+// CTRL bit 1 as the data report of a CTRL read last showed it, and bit 1 of each CTRL write
+// accepted since that read's packet
+bit overrun_settled;
+bit overrun_writes [$];
+int ctrl_read_reports;
+
 function automatic bit in_dest(int slot, int dest, int count);
   return ((slot - dest) & 255) < count;
 endfunction
@@ -334,7 +343,10 @@
 
 function automatic void apply_write(event_t entry);
   case (entry.address)
-    0: ctrl_enable = entry.data[0];
+    0: begin
+      ctrl_enable = entry.data[0];
+      overrun_enable = entry.data[1];
+    end
     2: parity_clear_edge = entry.stamp;
     default: ;
   endcase
@@ -357,7 +369,11 @@
   foreach (decode_queue[i])
     if (decode_queue[i].kind != EV_WRITE)
       return 1;
-  return pending_accepts.size() > 0 || overrun_queue.size() > 0;
+  /*verilator unroll_disable*/
+  foreach (overrun_queue[i])
+    if (!overrun_queue[i].optional)
+      return 1;
+  return pending_accepts.size() > 0;
 endfunction
 
 // report checks, in the order of the report stream
@@ -404,6 +420,19 @@
   return total > 65535 ? 65535 : total;
 endfunction
 
+// a beat sent after the data report of a CTRL read meets every CTRL write ahead of that read
+function automatic void settle_ctrl_writes();
+  int later = 0;
+  /*verilator unroll_disable*/
+  foreach (decode_queue[i])
+    if (decode_queue[i].kind == EV_WRITE && decode_queue[i].address == 0)
+      later++;
+  while (overrun_writes.size() > later)
+    void'(overrun_writes.pop_front());
+  overrun_settled = overrun_enable;
+  ctrl_read_reports++;
+endfunction
+
 function automatic void check_decoded(logic [31:0] words [3], int length);
   event_t entry;
   apply_silent(0);
@@ -412,6 +441,10 @@
     return;
   end
   entry = decode_queue.pop_front();
+  // reports follow event order, so an overrun that might go unreported and is older than this
+  // packet was dropped
+  while (overrun_queue.size() > 0 && overrun_queue[0].optional && overrun_queue[0].stamp <= entry.stamp)
+    void'(overrun_queue.pop_front());
   case (entry.kind)
     EV_ERROR: begin
       if (words[0][31:28] !== 4'h3 ||
@@ -446,7 +479,7 @@
         return;
       end
       case (entry.address)
-        0: value = {31'd0, ctrl_enable};
+        0: value = {30'd0, overrun_enable, ctrl_enable};
         1: value = 32'(free_count());
         2: begin
           int low = parity_low(entry.stamp);
@@ -466,6 +499,8 @@
       endcase
       if (exact && words[1] !== value)
         fail($sformatf("register %0d reads %h, expected %h", entry.address, words[1], value));
+      if (entry.address == 0)
+        settle_ctrl_writes();
     end
     EV_SLOT: begin
       logic [31:0] value = slot_entry[entry.slot];
@@ -508,6 +543,9 @@
 
 function automatic void check_overrun_report(logic [31:0] word);
   overrun_t entry;
+  while (overrun_queue.size() > 1 && overrun_queue[0].optional &&
+         word[23:0] !== {13'd0, 8'(overrun_queue[0].slot), 3'(overrun_queue[0].beat)})
+    void'(overrun_queue.pop_front());
   if (overrun_queue.size() == 0) begin
     fail($sformatf("fill error report %h with no uncredited fill", word));
     return;
@@ -697,6 +735,8 @@
         entry.address = address;
         entry.data = frame_words[0][31:0];
         decode_queue.push_back(entry);
+        if (address == 0)
+          overrun_writes.push_back(entry.data[1]);
       end
     end
     4'h4: begin
@@ -777,10 +817,13 @@
   decode_queue.delete();
   pending_accepts.delete();
   overrun_queue.delete();
+  overrun_writes.delete();
   /*verilator unroll_disable*/
   foreach (parity_events[i])
     parity_events[i].done = 1;
   ctrl_enable = 1;
+  overrun_enable = 1;
+  overrun_settled = 1;
   parity_clear_edge = cyc;
   /*verilator unroll_disable*/
   for (int j = 0; j < 4; j++)
@@ -814,9 +857,12 @@
   decode_queue.delete();
   pending_accepts.delete();
   overrun_queue.delete();
+  overrun_writes.delete();
   parity_events.delete();
   parity_edges.delete();
   ctrl_enable = 1;
+  overrun_enable = 1;
+  overrun_settled = 1;
   parity_clear_edge = 0;
   frame_state = 0;
   frame_count = 0;
--- /dev/null
+++ b/tb/kvc_tb_overrun.svh
@@ -0,0 +1,243 @@
+// CTRL bit 1 and the reports of fill beats sent without a credit
+
+int overrun_seq;
+
+// four fills of slot 62 wait for the last move of an in-place shift by one, so the source
+// runs out of credits until that move writes the slot. The STATUS read passes pkt_in only once
+// the accept has released it.
+task automatic spend_credits();
+  send_accept(overrun_seq, 0, 0, bits_range(1, 63), '1);
+  overrun_seq++;
+  wait_transfers(pkt_pushed);
+  /*verilator unroll_disable*/
+  for (int b = 0; b < 4; b++)
+    put_fill(62, b);
+  send_read(3);
+  wait_transfers(pkt_pushed);
+  tick();
+  if (credits > 0 || fill_queue.size() > 0)
+    fatal("bench: the source kept its fill credits behind the shift");
+endtask
+
+task automatic send_overrun(int slot, int beat);
+  longint fills = fill_transfers;
+  longint start = cyc;
+
+  put_fill(slot, beat, 0, 1);
+  while (fill_transfers == fills) begin
+    if (cyc - start > 20)
+      fatal($sformatf("bench: the fill of slot %0d beat %0d without a credit did not go out", slot, beat));
+    tick();
+  end
+endtask
+
+task automatic set_ctrl(logic [31:0] value);
+  send_write(0, value);
+  send_read(0);
+  drain();
+endtask
+
+// a missing report stops the run here rather than at the drain limit
+task automatic expect_overruns(int reported, int low, int high, string text);
+  longint start = cyc;
+
+  while (overrun_reports - reported < low && cyc - start < 200)
+    tick();
+  if (overrun_reports - reported < low)
+    fatal($sformatf("%0d overrun reports %s, expected %0d", overrun_reports - reported, text, low));
+  drain();
+  if (overrun_reports - reported > high)
+    fail($sformatf("%0d overrun reports %s, expected at most %0d", overrun_reports - reported, text, high));
+endtask
+
+// overruns under one CTRL value, each on its own slot and beat and apart from the last one's report
+task automatic overruns_under(logic [31:0] value, int count, int slot, int expected);
+  int reported = overrun_reports;
+
+  set_ctrl(value);
+  spend_credits();
+  /*verilator unroll_disable*/
+  for (int k = 0; k < count; k++) begin
+    send_overrun(slot + k, k);
+    tick(12);
+  end
+  expect_overruns(reported, expected, expected,
+                  $sformatf("for %0d fills without a credit under CTRL %h", count, value));
+endtask
+
+// the CTRL write's word and a fill without a credit transfer offset edges apart (fill edge minus
+// write edge), and CTRL is read back behind them
+task automatic write_against_overrun(logic [31:0] value, int offset, int slot, int beat);
+  longint words;
+  longint fills;
+  longint write_edge = -1;
+  longint fill_edge = -1;
+  longint start;
+
+  spend_credits();
+  words = pkt_transfers;
+  fills = fill_transfers;
+  start = cyc;
+  /*verilator unroll_disable*/
+  for (int step = offset < 0 ? offset : 0; write_edge < 0 || fill_edge < 0; step++) begin
+    if (step == 0)
+      send_write(0, value);
+    if (step == offset)
+      put_fill(slot, beat, 0, 1);
+    tick();
+    if (write_edge < 0 && pkt_transfers > words)
+      write_edge = cyc;
+    if (fill_edge < 0 && fill_transfers > fills)
+      fill_edge = cyc;
+    if (cyc - start > 40)
+      fatal("bench: the CTRL write or the fill without a credit did not go out");
+  end
+  if (fill_edge - write_edge != offset)
+    fail($sformatf("bench: the fill went out %0d edges after the CTRL write, not %0d", fill_edge - write_edge,
+                   offset));
+  send_read(0);
+endtask
+
+// a fill without a credit in the cycle after the data report of the CTRL read behind a write
+task automatic overrun_after_read(logic [31:0] value, int slot, int beat);
+  int reported;
+  int ctrl_reads;
+  longint words;
+  longint write_edge = -1;
+  longint report_edge;
+  longint start;
+
+  spend_credits();
+  reported = overrun_reports;
+  ctrl_reads = ctrl_read_reports;
+  words = pkt_transfers;
+  send_write(0, value);
+  send_read(0);
+  start = cyc;
+  while (ctrl_read_reports == ctrl_reads) begin
+    if (cyc - start > 40)
+      fatal("bench: no data report for the CTRL read behind the write");
+    tick();
+    if (write_edge < 0 && pkt_transfers > words)
+      write_edge = cyc;
+  end
+  report_edge = cyc;
+  $display("%0d INFO data report of the CTRL read %0d edges after the CTRL write's word", cyc, report_edge - write_edge);
+  send_overrun(slot, beat);
+  if (cyc != report_edge + 1)
+    fail($sformatf("bench: the fill went out %0d edges after the CTRL read's data report, not 1", cyc - report_edge));
+  expect_overruns(reported, value[1], value[1],
+                  $sformatf("for an overrun in the cycle after the data report of the CTRL read behind a write of %h",
+                            value));
+endtask
+
+task automatic test_overrun_enable();
+  int reported;
+  longint words;
+  bit queued;
+
+  overrun_seq = 1;
+  quiet_settings();
+
+  // reset value, and bits 31:2 ignored
+  send_read(0);
+  send_write(0, 32'hFFFF_FFFF);
+  send_read(0);
+  send_write(0, 32'hFFFF_FFFC);
+  send_read(0);
+  send_write(0, 32'hFFFF_FFFD);
+  send_read(0);
+  send_write(0, 32'hFFFF_FFFE);
+  send_read(0);
+  send_write(0, 32'h0000_0003);
+  send_read(0);
+  drain();
+
+  // reports while bit 1 is set, none while it is clear, and none left waiting once it is set again
+  overruns_under(32'h3, 1, 240, 1);
+  overruns_under(32'h1, 3, 240, 0);
+  overruns_under(32'h0, 2, 244, 0);
+  overruns_under(32'h3, 2, 248, 2);
+  overruns_under(32'h2, 1, 252, 1);
+
+  // a report that waits behind a configuration read when bit 1 falls is still sent
+  set_ctrl(32'h3);
+  spend_credits();
+  report_stall = 100;
+  send_read(0);
+  tick(10);
+  reported = overrun_reports;
+  send_overrun(250, 5);
+  tick(10);
+  if (pkt_out_valid !== 1'b1)
+    fail("bench: the configuration read report is not held at pkt_out");
+  words = pkt_pushed;
+  send_write(0, 32'h1);
+  wait_transfers(words + 1);
+  tick(40);
+  report_stall = 0;
+  send_read(0);
+  expect_overruns(reported, 1, 1, "for a report that waited when CTRL bit 1 fell");
+
+  // a CTRL write in the cycle of an overrun and in the cycles around it. A beat sent up to the
+  // edge that takes the write's word meets the old value. A later one meets either value until
+  // the data report of the CTRL read behind the write, with at most one report and that of the
+  // right slot and beat.
+  /*verilator unroll_disable*/
+  for (int offset = -1; offset <= 2; offset++) begin
+    set_ctrl(32'h3);
+    reported = overrun_reports;
+    write_against_overrun(32'h1, offset, 200 + offset, offset + 2);
+    expect_overruns(reported, offset <= 0 ? 1 : 0, 1,
+                    $sformatf("for an overrun %0d edges after CTRL bit 1 fell", offset));
+    $display("%0d INFO overrun %0d edges after CTRL bit 1 fell: %0d reports", cyc, offset,
+             overrun_reports - reported);
+    overruns_under(32'h1, 1, 210, 0);
+    reported = overrun_reports;
+    write_against_overrun(32'h3, offset, 220 + offset, offset + 2);
+    expect_overruns(reported, 0, offset <= 0 ? 0 : 1,
+                    $sformatf("for an overrun %0d edges after CTRL bit 1 rose", offset));
+    $display("%0d INFO overrun %0d edges after CTRL bit 1 rose: %0d reports", cyc, offset,
+             overrun_reports - reported);
+    overruns_under(32'h3, 1, 230, 1);
+  end
+
+  // the first beat after the data report of the CTRL read behind a write meets the new value
+  set_ctrl(32'h3);
+  overrun_after_read(32'h1, 190, 3);
+  overrun_after_read(32'h3, 191, 4);
+
+  // reset sets bit 1 again
+  set_ctrl(32'h0);
+  rst_n = 1'b0;
+  tick(10);
+  rst_n = 1'b1;
+  wait_run();
+  send_read(0);
+  drain();
+  overruns_under(32'h3, 1, 236, 1);
+
+  // a CTRL write sent in the first cycle after reset
+  rst_n = 1'b0;
+  queued = 0;
+  /*verilator unroll_disable*/
+  for (int held = 0; held < 10 || !queued; held++) begin
+    tick();
+    if (!queued && fill_credit_reset === 1'b1) begin
+      send_write(0, 32'h1);
+      queued = 1;
+    end
+  end
+  rst_n = 1'b1;
+  words = pkt_transfers;
+  wait_run();
+  wait_transfers(words + 1);
+  $display("%0d INFO CTRL write taken %0d cycles after fill_credit_reset fell", cyc, cyc - run_edge);
+  send_read(0);
+  drain();
+  reported = overrun_reports;
+  spend_credits();
+  send_overrun(238, 7);
+  expect_overruns(reported, 0, 0, "after CTRL bit 1 was cleared in the first cycle after reset");
+  set_ctrl(32'h3);
+endtask
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -1412,7 +1412,7 @@
     fill_queue.delete();
   end
   drain();
-  if (overrun_reports == 0)
+  if (overrun_reports == 0 && gated_overruns == 0)
     fail("no fill went out without a credit: the credits never ran out while fills waited");
   read_slot(159);
   read_beat(250, 0);
@@ -1572,6 +1572,7 @@
   report_length = 0;
   parity_reports = 0;
   overrun_reports = 0;
+  gated_overruns = 0;
   credit_watch = 0;
   credit_seen = 0;
   credit_first = 0;
@@ -1630,6 +1631,7 @@
   drain();
 
   case (test_name)
+    "overrun_enable": test_overrun_enable();
     "workload": test_workload();
     "paths": test_paths();
     "hazards": begin
