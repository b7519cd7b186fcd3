diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -69,5 +69,6 @@
   `include "kvc_tb_io.svh"
   `include "kvc_tb_tests.svh"
   `include "kvc_tb_age.svh"
+  `include "kvc_tb_wait.svh"
 
 endmodule
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_age.svh b/tb/kvc_tb_age.svh
--- a/tb/kvc_tb_age.svh
+++ b/tb/kvc_tb_age.svh
@@ -113,8 +113,8 @@
   drain();
 
   // lone reads of bank 1, each sent once the one before has returned, beside a path out of
-  // bank 1; an aged move read comes only four cycles after a grant to the same lane, so only a
-  // move write can hold such a read, by one cycle
+  // bank 1 and fills into it. An aged move read comes only four cycles after a grant to the same
+  // lane, so only move writes of the read's sub-bank and an urgent fill can hold such a read.
   measure_latency = 1;
   latency_from = cyc;
   read_latency_max = 0;
@@ -123,6 +123,7 @@
   /*verilator unroll_disable*/
   for (int k = 0; free_edge[seq] < 0 && cyc - start < 2000; k++) begin
     read_beat(193 + 4 * pick(16), k);
+    put_fill(33 + 4 * (k / 8 % 8), k);
     while (request_queue[1].size() > 0 || reads[1].size() > 0)
       tick();
     tick(k % 4);
@@ -135,8 +136,9 @@
                    LONE_READ_BOUND));
   drain();
 
-  // streamed reads of lane 1 beside the same path, each within 4n + 12 cycles with n reads ahead
+  // streamed reads of lane 1 beside the same path, each within 8n + 14 cycles with n reads ahead
   limit_queued = 1;
+  queued_margin = 1000;
   stream_floor = 192;
   stream_on[1] = 1;
   tick(20);
@@ -146,9 +148,14 @@
   seq++;
   drain();
   limit_queued = 0;
+  $display("%0d INFO streamed reads of lane 1: closest to the bound a latency of %0d with %0d reads ahead (bound %0d)", cyc,
+           queued_latency, queued_ahead, 8 * queued_ahead + 14);
 
-  // reads of one sub-bank in every cycle hold a fill of that sub-bank, and the accept behind it,
-  // with or without the limit; both go on once the reads stop
+  // reads of one sub-bank in every cycle: the fill head of that sub-bank takes it once it has
+  // waited its limit, so the fill is written and the accept behind it ends while the reads go on.
+  // The accept's window does not hold the slot read, so the reads keep their bound.
+  limit_queued = 1;
+  queued_margin = 1000;
   start = cyc;
   /*verilator unroll_disable*/
   while (cyc - start < 20) begin
@@ -160,18 +167,22 @@
   send_accept(seq, 128, 64, 64'h2, 64'h2);
   start = cyc;
   /*verilator unroll_disable*/
-  while (cyc - start < 300) begin
+  while (free_edge[seq] < 0 && cyc - start < 300) begin
     while (request_queue[0].size() < 3)
       read_beat(0, 0);
     tick();
   end
-  $display("%0d INFO accept behind a fill held by reads of its sub-bank: %s after 300 cycles", cyc,
-           free_edge[seq] < 0 ? "pending" : "freed");
-  if (free_edge[seq] >= 0)
-    fail("a fill of sub-bank 0 was written while lane 0 read sub-bank 0 in every cycle");
+  if (free_edge[seq] < 0)
+    fail("no free report for an accept behind a fill of sub-bank 0 while lane 0 read sub-bank 0 in every cycle");
+  else
+    $display("%0d INFO accept behind a fill of the sub-bank that lane 0 reads in every cycle: free report %0d cycles after the accept",
+             cyc, free_edge[seq] - accept_edge[seq]);
   wait_free(seq);
   seq++;
   drain();
+  limit_queued = 0;
+  $display("%0d INFO reads of sub-bank 0 beside the held fill: closest to the bound a latency of %0d with %0d reads ahead (bound %0d)",
+           cyc, queued_latency, queued_ahead, 8 * queued_ahead + 14);
   read_beat(4, 0);
   read_slot(64);
   drain();
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_io.svh b/tb/kvc_tb_io.svh
--- a/tb/kvc_tb_io.svh
+++ b/tb/kvc_tb_io.svh
@@ -239,9 +239,14 @@
         if (limit_latency && latency > READ_BOUND)
           fail($sformatf("lane %0d slot %0d beat %0d latency %0d above %0d", j, entry.slot, entry.beat, latency,
                          READ_BOUND));
-        if (limit_queued && latency > 4 * entry.ahead + 12)
+        if (limit_queued && 8 * entry.ahead + 14 - latency < queued_margin) begin
+          queued_margin = 8 * entry.ahead + 14 - latency;
+          queued_latency = latency;
+          queued_ahead = entry.ahead;
+        end
+        if (limit_queued && latency > 8 * entry.ahead + 14)
           fail($sformatf("lane %0d slot %0d beat %0d latency %0d with %0d reads ahead, above %0d", j, entry.slot,
-                         entry.beat, latency, entry.ahead, 4 * entry.ahead + 12));
+                         entry.beat, latency, entry.ahead, 8 * entry.ahead + 14));
         if (!image_check(index, entry.request, cyc, data))
           fail($sformatf("lane %0d slot %0d beat %0d requested at %0d returns %h..; history%s", j, entry.slot,
                          entry.beat, entry.request, data[255:192], image_text(index)));
@@ -265,6 +270,16 @@
     fill_transfers++;
     if (verbose)
       $display("%0d TRACE fill slot %0d beat %0d%s", cyc, item.slot, item.beat, credited ? "" : " uncredited");
+    // the host must not fill a slot that an accept frees before its free report
+    for (int i = 0; i < accepts.size(); i++) begin
+      if (!accepts[i].refused && accepts[i].report == -1) begin
+        for (int p = 0; p < 64; p++) begin
+          if (accepts[i].freed[p] && ((accepts[i].base + p) & 255) == item.slot)
+            fail($sformatf("bench: fill of slot %0d beat %0d, which accept %0d frees before its report",
+                           item.slot, item.beat, accepts[i].seq));
+        end
+      end
+    end
     if (credited)
       credits--;
     if (fill_timing) begin
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_model.svh b/tb/kvc_tb_model.svh
--- a/tb/kvc_tb_model.svh
+++ b/tb/kvc_tb_model.svh
@@ -10,7 +10,7 @@
 longint report_start;
 
 localparam int READ_BOUND = 10;
-localparam int LONE_READ_BOUND = 8;
+localparam int LONE_READ_BOUND = 10;
 localparam int STARVED_PATH_BOUND = 282;
 localparam int SETTLE_CYCLES = 500;
 
@@ -36,6 +36,9 @@
 bit measure_latency;
 bit limit_latency;
 bit limit_queued;
+int queued_margin;
+int queued_latency;
+int queued_ahead;
 longint latency_from;
 
 function automatic logic [31:0] rnd();
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_probe.sv b/tb/kvc_tb_probe.sv
--- a/tb/kvc_tb_probe.sv
+++ b/tb/kvc_tb_probe.sv
@@ -10,17 +10,24 @@
 
 module kvc_tb_probe;
   localparam int MOVE_WAIT_BOUND = 8;
+  localparam int REISSUE_EDGE = 4;
+  localparam int REISSUE_AGE = 4;
   localparam int RING = 8;
   localparam int SERIES_GAP = 24;
+  localparam int WAIT_BINS = 40;
 
-  // one beat of a source slot, from its first first issue to the read that no later issue follows
+  // one beat of a source slot, from its first issue to the read that no later issue follows
   typedef struct {
     bit open;
     longint first;
+    longint restart;
     longint latest;
+    int latest_age;
+    bit latest_refused;
     longint read;
     int issues;
-    bit listed;
+    int reissues;
+    bit flagged;
   } series_t;
 
   longint edge_count;
@@ -28,94 +35,145 @@
   int command_id [RING][4];
   int command_age [RING][4];
   series_t series [2048];
-  int reading [$];
+  int active [$];
   int move_wait_max;
-  int first_wait_max;
+  int restart_wait_max;
   int cancels_max;
+  int cancels_total;
   int beats_cancelled;
+  int beats_reissued;
   int beats_read;
+  int violations;
+  int wait_count [WAIT_BINS];
+
+  function automatic string beat_name(int id);
+    return $sformatf("beat %0d of slot %0d", id % 8, id / 8);
+  endfunction
+
+  // the first error fails the run; the others are counted here alone, so that they do not stop the
+  // bench and every beat is still listed
+  function automatic void violation(string text);
+    if (violations == 0)
+      kvc_tb.errors++;
+    violations++;
+    $display("%0d ERROR %s", kvc_tb.cyc, text);
+  endfunction
 
   function automatic void close_series(int id);
     int waited = int'(series[id].read - series[id].first);
     int cancels = series[id].issues - 1;
     series[id].open = 0;
     beats_read++;
-    if (cancels == 0)
-      return;
-    beats_cancelled++;
-    if (waited > first_wait_max)
-      first_wait_max = waited;
+    wait_count[waited < WAIT_BINS ? waited : WAIT_BINS - 1]++;
+    if (series[id].reissues > 0)
+      beats_reissued++;
+    if (cancels > 0)
+      beats_cancelled++;
+    cancels_total += cancels;
     if (cancels > cancels_max)
       cancels_max = cancels;
-    $display("%0d INFO beat %0d of slot %0d read %0d cycles after its first issue, cancels %0d", kvc_tb.cyc,
-             id % 8, id / 8, waited, cancels);
+    $display("%0d INFO %s: first issue at %0d, read at %0d, %0d cycles from the first issue, re-issues %0d, cancels %0d",
+             kvc_tb.cyc, beat_name(id), series[id].first, series[id].read, waited, series[id].reissues, cancels);
   endfunction
 
+  // a command sampled at edge e left the top's register at edge e - 1
   function automatic void take_command(int bank, logic valid, logic [5:0] slot, logic [2:0] beat, logic [3:0] age);
     int id = (int'(slot) * 4 + bank) * 8 + int'(beat);
     int index = int'(edge_count % RING);
+    longint issued = edge_count - 1;
     command_valid[index][bank] = valid === 1'b1;
     command_id[index][bank] = id;
     command_age[index][bank] = int'(age);
-    if (valid !== 1'b1 || age != 4'd0)
+    if (valid !== 1'b1)
       return;
-    if (!series[id].open) begin
-      series[id].open = 1;
-      series[id].first = edge_count - 1;
-      series[id].issues = 0;
-      series[id].read = -1;
+
+    // first issue, or a first issue of a beat that is still open: a cancel
+    if (age == 4'd0) begin
+      if (series[id].open) begin
+        series[id].issues++;
+        violation($sformatf("%s issued again with age 0 at %0d, %0d cycles after its first issue (cancel %0d)",
+                            beat_name(id), issued, issued - series[id].first, series[id].issues - 1));
+      end else begin
+        series[id].open = 1;
+        series[id].first = issued;
+        series[id].issues = 1;
+        series[id].reissues = 0;
+        series[id].read = -1;
+        series[id].flagged = 0;
+        active.push_back(id);
+      end
+      series[id].restart = issued;
+    end else begin
+      if (!series[id].open || age != 4'(REISSUE_AGE) || series[id].latest_age != 0 || !series[id].latest_refused ||
+          issued - series[id].latest != REISSUE_EDGE)
+        violation($sformatf("%s left with age %0d at %0d, not as the re-issue of a first issue refused %0d cycles before",
+                            beat_name(id), age, issued, REISSUE_EDGE));
+      if (!series[id].open)
+        return;
+      series[id].reissues++;
     end
-    series[id].latest = edge_count - 1;
-    series[id].issues++;
+    series[id].latest = issued;
+    series[id].latest_age = int'(age);
+    series[id].latest_refused = 0;
   endfunction
 
-  // the refusal of a command that left three edges ago, registered one edge ago
+  // the refusal of a command that left three edges ago, registered one edge ago; the macro
+  // sampled the read, when there was one, at the edge before
   function automatic void take_refusal(int bank, logic refuse);
     int index = int'((edge_count - 2) % RING);
     int id = command_id[index][bank];
     int waited;
-    if (edge_count < 3 || !command_valid[index][bank] || refuse === 1'b1)
+    if (edge_count < 3 || !command_valid[index][bank] || !series[id].open)
       return;
+    if (refuse === 1'b1) begin
+      series[id].latest_refused = 1;
+      if (command_age[index][bank] != 0)
+        violation($sformatf("re-issue of %s refused at %0d", beat_name(id), edge_count - 1));
+      return;
+    end
     series[id].read = edge_count - 1;
-    if (!series[id].listed)
-      reading.push_back(id);
-    series[id].listed = 1;
-    waited = int'(series[id].read - series[id].latest);
+    waited = int'(series[id].read - series[id].first);
     if (waited > move_wait_max)
       move_wait_max = waited;
-    if (waited > MOVE_WAIT_BOUND)
-      kvc_tb.fail($sformatf("beat %0d of slot %0d read %0d cycles after its latest first issue, above %0d", id % 8,
-                            id / 8, waited, MOVE_WAIT_BOUND));
+    if (int'(series[id].read - series[id].restart) > restart_wait_max)
+      restart_wait_max = int'(series[id].read - series[id].restart);
+    if (waited > MOVE_WAIT_BOUND && !series[id].flagged) begin
+      series[id].flagged = 1;
+      violation($sformatf("%s read %0d cycles after its first issue, above %0d", beat_name(id), waited,
+                          MOVE_WAIT_BOUND));
+    end
   endfunction
 
   function automatic void close_finished();
     int left [$];
     /*verilator unroll_disable*/
-    foreach (reading[i]) begin
-      int id = reading[i];
+    foreach (active[i]) begin
+      int id = active[i];
+      if (series[id].open && series[id].read < 0 && !series[id].flagged &&
+          edge_count - 1 - series[id].first > MOVE_WAIT_BOUND) begin
+        series[id].flagged = 1;
+        violation($sformatf("%s not read within %0d cycles of its first issue at %0d", beat_name(id),
+                            MOVE_WAIT_BOUND, series[id].first));
+      end
       if (series[id].open && series[id].latest < series[id].read && edge_count - series[id].read > SERIES_GAP)
         close_series(id);
       if (series[id].open)
         left.push_back(id);
-      else
-        series[id].listed = 0;
     end
-    reading = left;
+    active = left;
   endfunction
 
+  // a reset discards every command in flight
   function automatic void clear();
     /*verilator unroll_disable*/
-    for (int i = 0; i < 2048; i++) begin
+    for (int i = 0; i < 2048; i++)
       series[i].open = 0;
-      series[i].listed = 0;
-    end
     /*verilator unroll_disable*/
     for (int i = 0; i < RING; i++)
       command_valid[i] = '0;
-    reading.delete();
+    active.delete();
   endfunction
 
-  // a command sampled at edge e left the top's register at edge e - 1
   always @(posedge kvc_tb.clk) begin
     edge_count++;
     if (kvc_tb.rst_n !== 1'b1)
@@ -140,16 +198,30 @@
   initial begin
     edge_count = 0;
     move_wait_max = 0;
-    first_wait_max = 0;
+    restart_wait_max = 0;
     cancels_max = 0;
+    cancels_total = 0;
     beats_cancelled = 0;
+    beats_reissued = 0;
     beats_read = 0;
+    violations = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < WAIT_BINS; i++)
+      wait_count[i] = 0;
     clear();
   end
 
   final begin
-    $display("INFO %0d move beats read, %0d of them after cancels: at most %0d cancels and %0d cycles from the first issue",
-             beats_read, beats_cancelled, cancels_max, first_wait_max);
+    string text = "";
+    /*verilator unroll_disable*/
+    for (int i = 0; i < WAIT_BINS; i++)
+      if (wait_count[i] > 0)
+        text = {text, $sformatf(" %0d%s: %0d", i, i == WAIT_BINS - 1 ? " or more" : "", wait_count[i])};
+    $display("INFO %0d move beats read, %0d after a re-issue, %0d after %0d cancels (at most %0d on one beat)",
+             beats_read, beats_reissued, beats_cancelled, cancels_total, cancels_max);
+    $display("INFO cycles from the first issue to the read, and beats:%s", text);
+    $display("INFO at most %0d cycles from the latest first issue, %0d errors of the probe", restart_wait_max,
+             violations);
     $display("FIGURE move_wait_cycles %0d", move_wait_max);
   end
 
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_tests.svh b/tb/kvc_tb_tests.svh
--- a/tb/kvc_tb_tests.svh
+++ b/tb/kvc_tb_tests.svh
@@ -457,8 +457,11 @@
   end
   if (fill_queue.size() < 6 && pick(100) < fill_rate) begin
     int slot = pick(256);
-    if (!busy_slot[slot])
+    // an accept drawn later in this cycle must see the fill as queued
+    if (!busy_slot[slot]) begin
       put_fill(slot, pick(8), pick(1000) < bad_rate);
+      fill_slot_queued[slot] = 1;
+    end
   end
   if (packet_queue.size() < 6 && pick(100) < packet_rate)
     random_packet(pending);
@@ -529,9 +532,12 @@
   end
 endfunction
 
-// reads on the given lanes in every cycle until stopped, from slots at or above stream_floor
+// reads on the given lanes in every cycle until stopped, from slots at or above stream_floor and
+// below stream_ceiling, of random beats or of stream_beat alone
 bit stream_on [4];
 int stream_floor;
+int stream_ceiling;
+int stream_beat;
 
 task automatic stream_reads();
   while (1) begin
@@ -539,7 +545,10 @@
     for (int j = 0; j < 4; j++)
       if (stream_on[j] && phase == PHASE_RUN)
         while (request_queue[j].size() < 3)
-          read_beat(stream_floor + 4 * pick(64 - stream_floor / 4) + j, pick(8));
+          if (stream_beat >= 0)
+            read_beat(stream_floor + j, stream_beat);
+          else
+            read_beat(stream_floor + 4 * pick((stream_ceiling - stream_floor) / 4) + j, pick(8));
     tick();
   end
 endtask
@@ -1436,20 +1445,33 @@
 
 // random traffic
 
+// +seeds=N runs the seeds from +seed on one after another in one run
 task automatic test_random();
-  /*verilator unroll_disable*/
-  for (int s = 0; s < 64; s++)
-    put_fill_slot(4 * pick(64) + s % 4);
-  drain();
-  random_settings(seed % 2);
-  random_traffic(3000);
-  quiet_settings();
-  drain();
-  readback(0, 256);
-  send_read(0);
-  send_read(1);
-  send_read(3);
-  drain();
+  int seeds;
+  if (!$value$plusargs("seeds=%d", seeds))
+    seeds = 1;
+  /*verilator unroll_disable*/
+  for (int n = 0; n < seeds; n++) begin
+    if (n > 0) begin
+      rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed + n) * 64'h9E37_79B9_7F4A_7C15);
+      if (rng == 0)
+        rng = 1;
+      $display("%0d INFO seed %0d", cyc, seed + n);
+    end
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 64; s++)
+      put_fill_slot(4 * pick(64) + s % 4);
+    drain();
+    random_settings((seed + n) % 2);
+    random_traffic(3000);
+    quiet_settings();
+    drain();
+    readback(0, 256);
+    send_read(0);
+    send_read(1);
+    send_read(3);
+    drain();
+  end
 endtask
 
 // run
@@ -1514,6 +1536,8 @@
   drain_limit = 0;
   traffic_stop = 0;
   stream_floor = 0;
+  stream_ceiling = 256;
+  stream_beat = -1;
   burst_lane = 0;
   burst_left = 0;
   model_init();
@@ -1607,6 +1631,7 @@
     "paths": test_paths();
     "hazards": test_hazards();
     "age_limit": test_age_limit();
+    "wait_limits": test_wait_limits();
     "resets": test_resets();
     "reset_random": test_reset_random();
     "packets": test_packets();
diff -ruN -x kvc_bank_tb.sv a/tb/kvc_tb_wait.svh b/tb/kvc_tb_wait.svh
--- a/tb/kvc_tb_wait.svh
+++ b/tb/kvc_tb_wait.svh
@@ -0,0 +1,159 @@
+// wait limits: fills and chains of compaction in place under reads in every cycle
+
+localparam int FILL_HOLD_BOUND = 4;
+
+// lane 0 reads beat 0 of slot 0, so sub-bank 0 of bank 0, in every cycle
+task automatic read_sub_bank(bit on);
+  stream_floor = 0;
+  stream_beat = on ? 0 : -1;
+  stream_on[0] = on;
+  if (on)
+    tick(20);
+endtask
+
+// reads of slots 128 to 191 on every lane, which refuse the first issue of every move read
+task automatic read_every_lane(bit on);
+  stream_floor = on ? 128 : 0;
+  stream_ceiling = on ? 192 : 256;
+  /*verilator unroll_disable*/
+  for (int j = 0; j < 4; j++)
+    stream_on[j] = on;
+  if (on)
+    tick(20);
+endtask
+
+// fills of beats 0, 2, .. of slot 4 and an accept moving slot 129 to 64, with or without the reads
+// of sub-bank 0; the free report must come while the reads go on
+task automatic held_fill(int seq, int beats, bit reads, output int cycles);
+  longint start;
+  if (reads)
+    read_sub_bank(1);
+  /*verilator unroll_disable*/
+  for (int b = 0; b < beats; b++)
+    put_fill(4, 2 * b);
+  send_accept(seq, 128, 64, 64'h2, 64'h2);
+  start = cyc;
+  while (free_edge[seq] < 0 && cyc - start < 400)
+    tick();
+  if (reads) begin
+    if (free_edge[seq] < 0)
+      fail($sformatf("no free report behind %0d fills of sub-bank 0 while lane 0 read sub-bank 0 in every cycle",
+                     beats));
+    read_sub_bank(0);
+  end
+  wait_free(seq);
+  cycles = int'(free_edge[seq] - accept_edge[seq]);
+  drain();
+  read_slot(4);
+  read_slot(64);
+  drain();
+endtask
+
+task automatic wait_under_reads(int seq, int bound);
+  longint start = cyc;
+  while (free_edge[seq] < 0 && cyc - start < bound + 200)
+    tick();
+  read_every_lane(0);
+  wait_free(seq);
+endtask
+
+task automatic test_wait_limits();
+  int seq = 100;
+  int held_max = 0;
+  int held_bound = 0;
+  longint start;
+
+  // an accept behind one fill and behind a full fill buffer of the sub-bank that lane 0 reads.
+  // Each of those fills waits at most FILL_HOLD_BOUND cycles at the head of the bank's buffer, and
+  // the accept's path does not use that sub-bank's reads, so the reads add at most that per fill.
+  /*verilator unroll_disable*/
+  for (int beats = 1; beats <= 4; beats += 3) begin
+    int alone;
+    int held;
+    int bound;
+    held_fill(seq, beats, 0, alone);
+    seq++;
+    held_fill(seq, beats, 1, held);
+    seq++;
+    bound = alone + FILL_HOLD_BOUND * beats;
+    $display("%0d INFO accept behind %0d fills of the sub-bank that lane 0 reads in every cycle: free report %0d cycles after the accept, %0d without the reads (bound %0d)",
+             cyc, beats, held, alone, bound);
+    if (held > bound)
+      fail($sformatf("accept behind %0d held fills took %0d cycles, above %0d", beats, held, bound));
+    if (held > held_max) begin
+      held_max = held;
+      held_bound = bound;
+    end
+  end
+  $display("%0d INFO held_fill_cycles %0d, bound %0d: the free report without the reads and %0d cycles for each fill",
+           cyc, held_max, held_bound, FILL_HOLD_BOUND);
+  $display("FIGURE held_fill_cycles %0d", held_max);
+
+  // fills of sub-bank 0 of bank 0 as fast as the credits allow while lane 0 reads that sub-bank;
+  // an accept that moves nothing waits for every older fill, so its free report shows them written
+  read_sub_bank(1);
+  fill_timing = 1;
+  fill_first_edge = -1;
+  /*verilator unroll_disable*/
+  for (int s = 0; s < 8; s++) begin
+    /*verilator unroll_disable*/
+    for (int b = 0; b < 8; b += 2)
+      put_fill(8 + 4 * s, b);
+  end
+  start = cyc;
+  while (fill_queue.size() > 0 && cyc - start < 400)
+    tick();
+  fill_timing = 0;
+  if (fill_queue.size() > 0)
+    fail($sformatf("%0d of 32 fills of sub-bank 0 not taken while lane 0 read sub-bank 0 in every cycle",
+                   fill_queue.size()));
+  else begin
+    real rate = real'(fill_last_edge - fill_first_edge + 1) / 32.0;
+    $display("%0d INFO fills of the sub-bank that lane 0 reads in every cycle: %0.2f cycles per beat", cyc, rate);
+    if (rate > real'(FILL_HOLD_BOUND))
+      fail($sformatf("fills of a sub-bank read in every cycle take %0.2f cycles per beat, above %0d", rate,
+                     FILL_HOLD_BOUND));
+  end
+  send_accept(seq, 0, 0, '0, '0);
+  start = cyc;
+  while (free_edge[seq] < 0 && cyc - start < 400)
+    tick();
+  if (free_edge[seq] < 0)
+    fail("fills of sub-bank 0 not written while lane 0 read sub-bank 0 in every cycle");
+  else if (credits != 4)
+    fail($sformatf("the source holds %0d fill credits after its fills were written", credits));
+  read_sub_bank(0);
+  wait_free(seq);
+  seq++;
+  drain();
+  readback(8, 32);
+  drain();
+
+  // in-place shifts by 1 to 16 slots, toward the base of the window and down across slot 0, alone
+  // and then under reads on every lane. A beat takes at most two command cycles of its bank, a
+  // refused first issue and its re-issue, and no successor is cancelled, so the chain takes at most
+  // twice as long under the reads.
+  /*verilator unroll_disable*/
+  for (int across = 0; across < 2; across++) begin
+    /*verilator unroll_disable*/
+    for (int k = 1; k <= 16; k++) begin
+      int base = across ? 0 : 64;
+      int dest = across ? 256 - k : 64;
+      logic [63:0] mask = across ? bits_range(0, 63 - k) : bits_range(k, 63);
+      int alone;
+      string name = $sformatf("shift by %0d %s under reads on every lane", k,
+                              across ? "across slot 0" : "in its window");
+      timed_path(seq, base, dest, mask, alone);
+      seq++;
+      drain();
+      read_every_lane(1);
+      send_accept(seq, base, dest, mask, mask);
+      wait_under_reads(seq, 2 * alone);
+      check_path(name, seq, 2 * alone);
+      seq++;
+      drain();
+      readback(across ? 240 : 64, across ? 80 : 64);
+      drain();
+    end
+  end
+endtask
