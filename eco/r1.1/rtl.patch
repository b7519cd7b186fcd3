diff -ruN a/rtl/kvc_bank.sv b/rtl/kvc_bank.sv
--- a/rtl/kvc_bank.sv	2026-12-24 01:03:28.872109879 +0000
+++ b/rtl/kvc_bank.sv	2026-12-24 01:03:40.119144133 +0000
@@ -56,7 +56,9 @@
   logic         mv_valid_q;
   logic [5:0]   mv_slot_q;
   logic [2:0]   mv_beat_q;
-  logic [3:0]   mv_age_q;
+  logic         mv_aged_q;
+  logic [1:0]   fill_wait;
+  logic         fill_urgent;
   logic         req_valid_q;
   logic [5:0]   req_slot_q;
   logic [2:0]   req_beat_q;
@@ -113,11 +115,13 @@
   always_ff @(posedge clk) begin
     if (!bank_rst_n) begin
       mv_valid_q <= 1'b0;
+      mv_aged_q <= 1'b0;
       req_valid_q <= 1'b0;
       wr_valid_q <= 1'b0;
       rsp_credit_q <= 1'b0;
     end else begin
       mv_valid_q <= mv_valid;
+      mv_aged_q <= mv_valid & (mv_age[3] | mv_age[2]);
       req_valid_q <= req_valid;
       wr_valid_q <= wr_valid;
       rsp_credit_q <= rsp_credit;
@@ -127,7 +131,6 @@
   always_ff @(posedge clk) begin
     mv_slot_q <= mv_slot;
     mv_beat_q <= mv_beat;
-    mv_age_q <= mv_age;
     req_slot_q <= req_slot;
     req_beat_q <= req_beat;
     wr_fill_q <= wr_fill;
@@ -172,17 +175,29 @@
     .head_grant (fill_grant)
   );
 
+  // cycles that the fill head has waited, saturating at the limit
+  always_ff @(posedge clk) begin
+    if (!bank_rst_n || !fill_valid || fill_grant) begin
+      fill_wait <= 2'd0;
+    end else if (!fill_urgent) begin
+      fill_wait <= fill_wait + 2'd1;
+    end
+  end
+
+  assign fill_urgent = (fill_wait == 2'd3);
+
   // arbitration
   kvc_bank_arbiter u_arbiter (
     .att_valid           (att_valid),
     .att_sub_bank        (att_beat[0]),
     .move_read_valid     (mv_valid_q),
     .move_read_sub_bank  (mv_beat_q[0]),
-    .move_age            (mv_age_q),
+    .move_read_aged      (mv_aged_q),
     .move_write_valid    (move_write),
     .move_write_sub_bank (wr_beat_q[0]),
     .fill_valid          (fill_valid),
     .fill_sub_bank       (fill_beat[0]),
+    .fill_urgent         (fill_urgent),
     .att_grant           (att_grant),
     .move_read_grant     (move_read_grant),
     .fill_grant          (fill_grant)
diff -ruN a/rtl/kvc_bank_arbiter.sv b/rtl/kvc_bank_arbiter.sv
--- a/rtl/kvc_bank_arbiter.sv	2026-12-24 01:03:28.877587008 +0000
+++ b/rtl/kvc_bank_arbiter.sv	2026-12-24 01:03:33.349327717 +0000
@@ -4,33 +4,38 @@
 
   input  logic       move_read_valid,
   input  logic       move_read_sub_bank,
-  input  logic [3:0] move_age,
+  input  logic       move_read_aged,
 
   input  logic       move_write_valid,
   input  logic       move_write_sub_bank,
 
   input  logic       fill_valid,
   input  logic       fill_sub_bank,
+  input  logic       fill_urgent,
 
   output logic       att_grant,
   output logic       move_read_grant,
   output logic       fill_grant
 );
 
-  logic move_read_aged;
+  logic fill_first;
   logic read_valid;
   logic read_sub_bank;
 
-  // a re-issue (age 4 or more) takes the port ahead of the attention read, so it is never refused
-  assign move_read_aged = move_read_valid & (move_age >= 4'd4);
+  // a fill head that has waited its limit takes its sub-bank ahead of the attention read and a new
+  // move read, and yields only to a move write and to an aged move read of its sub-bank
+  assign fill_first = fill_valid & fill_urgent & ~move_write_valid
+                    & ~(move_read_aged & (move_read_sub_bank == fill_sub_bank));
 
-  // reads
+  // reads; an aged move read (a re-issue) is never refused
   assign att_grant = att_valid & ~move_read_aged
-                   & ~(move_write_valid & (move_write_sub_bank == att_sub_bank));
+                   & ~(move_write_valid & (move_write_sub_bank == att_sub_bank))
+                   & ~(fill_first & (fill_sub_bank == att_sub_bank));
 
   // the sub-bank test never fires while the top keeps move reads and writes on opposite parities
   assign move_read_grant = move_read_valid & ~att_grant
-                         & ~(move_write_valid & (move_write_sub_bank == move_read_sub_bank));
+                         & ~(move_write_valid & (move_write_sub_bank == move_read_sub_bank))
+                         & ~(fill_first & (fill_sub_bank == move_read_sub_bank));
 
   assign read_valid = att_grant | move_read_grant;
   assign read_sub_bank = att_grant ? att_sub_bank : move_read_sub_bank;
diff -ruN a/rtl/kvc_move_gen.sv b/rtl/kvc_move_gen.sv
--- a/rtl/kvc_move_gen.sv	2026-12-24 01:03:28.872432008 +0000
+++ b/rtl/kvc_move_gen.sv	2026-12-24 01:03:58.573789846 +0000
@@ -59,9 +59,6 @@
   logic [N-1:0][2:0] issue_beat;
   logic [N-1:0] chosen_q;
   logic [N-1:0][2:0] chosen_beat_q;
-  logic [BANKS-1:0] cancel_valid;
-  logic [BANKS-1:0][4:0] cancel_entry;
-  logic [BANKS-1:0][2:0] cancel_beat;
   logic [BANKS-1:0] write_valid;
   logic [BANKS-1:0][4:0] write_entry;
   logic [BANKS-1:0][2:0] write_beat;
@@ -96,9 +93,6 @@
     .map_clr_slot   (map_clr_slot),
     .issue          (issue),
     .issue_beat     (issue_beat),
-    .cancel_valid   (cancel_valid),
-    .cancel_entry   (cancel_entry),
-    .cancel_beat    (cancel_beat),
     .write_valid    (write_valid),
     .write_entry    (write_entry),
     .write_beat     (write_beat),
@@ -136,6 +130,7 @@
     .load_dst_bank  (load_dst_bank),
     .write_valid    (write_valid),
     .write_src_bank (write_src_bank),
+    .issue          (issue),
     .chosen_q       (chosen_q),
     .chosen_beat_q  (chosen_beat_q),
     .phase          (phase)
@@ -159,9 +154,6 @@
     .xw_src         (xw_src),
     .xw_slot        (xw_slot),
     .xw_beat        (xw_beat),
-    .cancel_valid   (cancel_valid),
-    .cancel_entry   (cancel_entry),
-    .cancel_beat    (cancel_beat),
     .write_valid    (write_valid),
     .write_entry    (write_entry),
     .write_beat     (write_beat),
diff -ruN a/rtl/kvc_move_inflight.sv b/rtl/kvc_move_inflight.sv
--- a/rtl/kvc_move_inflight.sv	2026-12-24 01:03:28.872450188 +0000
+++ b/rtl/kvc_move_inflight.sv	2026-12-24 01:04:09.235991981 +0000
@@ -31,9 +31,6 @@
   output logic [BANKS*3-1:0]           xw_beat,
 
   // table updates
-  output logic [BANKS-1:0]             cancel_valid,
-  output logic [BANKS-1:0][4:0]        cancel_entry,
-  output logic [BANKS-1:0][2:0]        cancel_beat,
   output logic [BANKS-1:0]             write_valid,
   output logic [BANKS-1:0][4:0]        write_entry,
   output logic [BANKS-1:0][2:0]        write_beat,
@@ -55,13 +52,10 @@
 
   // stage n holds the command issued at edge n, index = source bank
   logic [STAGES-1:0][BANKS-1:0] live;
-  logic [STAGES-1:1][BANKS-1:0] cancelled;
   issue_t [STAGES-1:0][BANKS-1:0] stage;
   logic [BANKS-1:0] refused4;
   logic [BANKS-1:0] refuse_q;
   logic [BANKS-1:0] refused;
-  logic [BANKS-1:0] cancel0;
-  logic [BANKS-1:0] cancel1;
 
   logic [BANKS-1:0] hold_src;
   logic [BANKS-1:0] hold_dst;
@@ -71,11 +65,6 @@
   logic [BANKS-1:0] next_live;
   issue_t [BANKS-1:0] next_issue;
 
-  // new beats dropped for a re-issue, kept for two cycles
-  logic [2:0][BANKS-1:0] drop_valid;
-  logic [2:0][BANKS-1:0][5:0] drop_slot;
-  logic [2:0][BANKS-1:0][2:0] drop_beat;
-
   logic [BANKS-1:0] xw_next_valid;
   logic [BANKS-1:0][1:0] xw_next_src;
   logic [BANKS-1:0][5:0] xw_next_slot;
@@ -101,8 +90,7 @@
     end
   end
 
-  // refusal of the command issued three cycles ago (edge 3); a refusal of a
-  // cancelled command is ignored
+  // refusal of the command issued three cycles ago (edge 3)
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       refuse_q <= '0;
@@ -114,7 +102,7 @@
   always_comb begin
     hold_dst = '0;
     for (int s = 0; s < BANKS; s++) begin
-      refused[s] = live[3][s] && !cancelled[3][s] && refuse_q[s];
+      refused[s] = live[3][s] && refuse_q[s];
       if (refused[s]) begin
         hold_dst[stage[3][s].dst_bank] = 1'b1;
       end
@@ -146,58 +134,18 @@
     end
   end
 
-  // cancels: the successor of a refused beat, two cycles behind it, and any beat
-  // chosen on a view that missed the cancel, drop or refusal of its predecessor
-  // (an older entry whose source is the successor's destination, same beat)
-  always_comb begin
-    for (int s = 0; s < BANKS; s++) begin
-      issue_t command0;
-      issue_t command1;
-      logic [1:0] bank0;
-      logic [1:0] bank1;
-      logic after_cancel;
-      logic after_refusal;
-      logic after_drop;
-      command0 = stage[0][s];
-      command1 = stage[1][s];
-      bank0 = command0.dst_bank;
-      bank1 = command1.dst_bank;
-      after_cancel = live[2][bank0] && cancelled[2][bank0] && (stage[2][bank0].entry != command0.entry) &&
-        (stage[2][bank0].slot == command0.dst_slot) && (stage[2][bank0].beat == command0.beat);
-      after_refusal = live[4][bank0] && (cancelled[4][bank0] || refused4[bank0]) && (stage[4][bank0].entry != command0.entry) &&
-        (stage[4][bank0].slot == command0.dst_slot) && (stage[4][bank0].beat == command0.beat);
-      after_drop = drop_valid[2][bank0] && (drop_slot[2][bank0] == command0.dst_slot) && (drop_beat[2][bank0] == command0.beat);
-      cancel0[s] = live[0][s] && (after_cancel || after_refusal || after_drop);
-      cancel1[s] = live[1][s] && !cancelled[1][s] && refused[bank1] && (stage[3][bank1].entry != command1.entry) &&
-        (stage[3][bank1].slot == command1.dst_slot) && (stage[3][bank1].beat == command1.beat);
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       live <= '0;
-      cancelled <= '0;
       refused4 <= '0;
-      drop_valid <= '0;
     end else begin
       live <= {live[STAGES-2:0], next_live};
-      cancelled[1] <= cancel0;
-      cancelled[2] <= cancelled[1] | cancel1;
-      cancelled[3] <= cancelled[2];
-      cancelled[4] <= cancelled[3];
       refused4 <= refused;
-      drop_valid <= {drop_valid[1:0], dropped};
     end
   end
 
   always_ff @(posedge clk) begin
     stage <= {stage[STAGES-2:0], next_issue};
-    for (int s = 0; s < BANKS; s++) begin
-      drop_slot[0][s] <= new_issue[s].slot;
-      drop_beat[0][s] <= new_issue[s].beat;
-    end
-    drop_slot[2:1] <= drop_slot[1:0];
-    drop_beat[2:1] <= drop_beat[1:0];
   end
 
   always_comb begin
@@ -209,16 +157,7 @@
     end
   end
 
-  // a cancelled beat goes back to waiting when it reaches stage 2
-  always_comb begin
-    for (int s = 0; s < BANKS; s++) begin
-      cancel_valid[s] = live[2][s] && cancelled[2][s];
-      cancel_entry[s] = stage[2][s].entry;
-      cancel_beat[s] = stage[2][s].beat;
-    end
-  end
-
-  // crossbar control for the beats read at edge 2 and neither refused nor cancelled
+  // crossbar control for the beats read at edge 2 and not refused
   always_comb begin
     xw_next_valid = '0;
     xw_next_src = '0;
@@ -227,7 +166,7 @@
     xw_next_entry = '0;
     for (int d = 0; d < BANKS; d++) begin
       for (int s = 0; s < BANKS; s++) begin
-        if (live[4][s] && !cancelled[4][s] && !refused4[s] && (stage[4][s].dst_bank == 2'(d))) begin
+        if (live[4][s] && !refused4[s] && (stage[4][s].dst_bank == 2'(d))) begin
           xw_next_valid[d] = 1'b1;
           xw_next_src[d] = xw_next_src[d] | 2'(s);
           xw_next_slot[d] = xw_next_slot[d] | stage[4][s].dst_slot;
@@ -262,8 +201,8 @@
 
   assign busy = (live != '0) || (xw_valid != '0) || (write_valid != '0);
 
-  // commands of one cycle go to distinct destination banks, and a refused
-  // command comes back four cycles later with its age advanced
+  // commands of one cycle go to distinct destination banks, a refused command
+  // comes back four cycles later with its age advanced, and a re-issue is read
   for (genvar s = 0; s < BANKS; s++) begin : g_checks
     for (genvar t = s + 1; t < BANKS; t++) begin : g_pair
       a_one_dst_bank: assert property (@(posedge clk) disable iff (!rst_n)
@@ -272,14 +211,16 @@
     a_reissue: assert property (@(posedge clk) disable iff (!rst_n)
       refused[s] |=> live[0][s] && (stage[0][s].entry == $past(stage[3][s].entry)) &&
         (stage[0][s].beat == $past(stage[3][s].beat)) && (stage[0][s].slot == $past(stage[3][s].slot)));
+    a_reissue_read: assert property (@(posedge clk) disable iff (!rst_n)
+      live[3][s] && (stage[3][s].age != 4'd0) |-> !refuse_q[s]);
   end
 
   for (genvar d = 0; d < BANKS; d++) begin : g_write
     a_one_write: assert property (@(posedge clk) disable iff (!rst_n)
-      $countones({live[4][3] && !cancelled[4][3] && !refused4[3] && (stage[4][3].dst_bank == 2'(d)),
-                  live[4][2] && !cancelled[4][2] && !refused4[2] && (stage[4][2].dst_bank == 2'(d)),
-                  live[4][1] && !cancelled[4][1] && !refused4[1] && (stage[4][1].dst_bank == 2'(d)),
-                  live[4][0] && !cancelled[4][0] && !refused4[0] && (stage[4][0].dst_bank == 2'(d))}) <= 1);
+      $countones({live[4][3] && !refused4[3] && (stage[4][3].dst_bank == 2'(d)),
+                  live[4][2] && !refused4[2] && (stage[4][2].dst_bank == 2'(d)),
+                  live[4][1] && !refused4[1] && (stage[4][1].dst_bank == 2'(d)),
+                  live[4][0] && !refused4[0] && (stage[4][0].dst_bank == 2'(d))}) <= 1);
   end
 
 endmodule
diff -ruN a/rtl/kvc_move_sched.sv b/rtl/kvc_move_sched.sv
--- a/rtl/kvc_move_sched.sv	2026-12-24 01:03:28.872511064 +0000
+++ b/rtl/kvc_move_sched.sv	2026-12-24 01:03:58.574146388 +0000
@@ -25,7 +25,8 @@
   input  logic [BANKS-1:0]             write_valid,
   input  logic [BANKS-1:0][1:0]        write_src_bank,
 
-  // entries chosen for the beat commands of the next cycle
+  // entries chosen for the beat commands of the next cycle, and those of them that leave
+  input  logic [N-1:0]                 issue,
   output logic [N-1:0]                 chosen_q,
   output logic [N-1:0][2:0]            chosen_beat_q,
 
@@ -63,13 +64,14 @@
   end
 
   // stage 1: eligibility for the commands three cycles ahead, whose parity is
-  // that of the entries chosen in the previous cycle, so those count as issued
+  // that of the entries chosen in the previous cycle; those that leave count as
+  // issued, and one dropped for a re-issue still waits, so no later choice rests on it
   assign stage1_parity = !phase;
 
   always_comb begin
     for (int e = 0; e < N; e++) begin
       for (int j = 0; j < 4; j++) begin
-        waiting[e][j] = !issued[e][2*j + int'(stage1_parity)] && !(chosen_q[e] && (chosen_beat_q[e][2:1] == 2'(j)));
+        waiting[e][j] = !issued[e][2*j + int'(stage1_parity)] && !(issue[e] && (chosen_beat_q[e][2:1] == 2'(j)));
       end
     end
   end
@@ -232,7 +234,7 @@
       a_rule2: assert property (@(posedge clk) disable iff (!rst_n)
         chosen[e] && follow_mask[e][x] |->
           (($past(issued[x]) >> {candidate_q[e], phase}) & 8'd1) != '0 ||
-          ($past(chosen_q[x]) && ($past(chosen_beat_q[x]) == {candidate_q[e], phase})));
+          ($past(issue[x]) && ($past(chosen_beat_q[x]) == {candidate_q[e], phase})));
     end
   end
 
diff -ruN a/rtl/kvc_move_table.sv b/rtl/kvc_move_table.sv
--- a/rtl/kvc_move_table.sv	2026-12-24 01:03:28.872533358 +0000
+++ b/rtl/kvc_move_table.sv	2026-12-24 01:03:52.895671710 +0000
@@ -18,9 +18,6 @@
   // beat state updates
   input  logic [N-1:0]           issue,
   input  logic [N-1:0][2:0]      issue_beat,
-  input  logic [BANKS-1:0]       cancel_valid,
-  input  logic [BANKS-1:0][4:0]  cancel_entry,
-  input  logic [BANKS-1:0][2:0]  cancel_beat,
   input  logic [BANKS-1:0]       write_valid,
   input  logic [BANKS-1:0][4:0]  write_entry,
   input  logic [BANKS-1:0][2:0]  write_beat,
@@ -70,11 +67,8 @@
   logic [2:0] end_tag_next;
 
   logic [N-1:0][BANKS-1:0] write_hit;
-  logic [N-1:0][BANKS-1:0] cancel_hit;
   logic [BANKS-1:0][7:0] write_select;
-  logic [BANKS-1:0][7:0] cancel_select;
   logic [N-1:0][7:0] set_written;
-  logic [N-1:0][7:0] clear_issued;
 
   // ring of one-hot pointers: the head is the oldest valid entry, so the
   // ring is full when head and tail meet over a valid entry; the age split
@@ -93,16 +87,12 @@
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       write_select[b] = 8'b1 << write_beat[b];
-      cancel_select[b] = 8'b1 << cancel_beat[b];
     end
     for (int e = 0; e < N; e++) begin
       set_written[e] = '0;
-      clear_issued[e] = '0;
       for (int b = 0; b < BANKS; b++) begin
         write_hit[e][b] = write_valid[b] && (write_entry[b] == 5'(e));
-        cancel_hit[e][b] = cancel_valid[b] && (cancel_entry[b] == 5'(e));
         set_written[e] = set_written[e] | (write_hit[e][b] ? write_select[b] : 8'd0);
-        clear_issued[e] = clear_issued[e] | (cancel_hit[e][b] ? cancel_select[b] : 8'd0);
       end
     end
   end
@@ -236,7 +226,7 @@
         issued[e] <= '0;
       end else begin
         written[e] <= written[e] | set_written[e];
-        issued[e] <= (issued[e] | (issue[e] ? (8'b1 << issue_beat[e]) : 8'd0)) & ~clear_issued[e];
+        issued[e] <= issued[e] | (issue[e] ? (8'b1 << issue_beat[e]) : 8'd0);
       end
     end
   end
@@ -273,13 +263,12 @@
     end
   end
 
-  // a beat is written once, a cancelled beat was never written, and at most one
-  // path ends in a cycle
+  // a beat is written once, only after its issue, and at most one path ends in a cycle
   for (genvar e = 0; e < N; e++) begin : g_beats
     a_write_once: assert property (@(posedge clk) disable iff (!rst_n)
       (set_written[e] & written[e]) == '0 && (set_written[e] == '0 || (valid[e] && !eop[e])));
-    a_cancel_unwritten: assert property (@(posedge clk) disable iff (!rst_n)
-      (clear_issued[e] & (written[e] | set_written[e] | ~issued[e])) == '0);
+    a_issued_first: assert property (@(posedge clk) disable iff (!rst_n)
+      (set_written[e] & ~issued[e]) == '0);
   end
 
   a_ring: assert property (@(posedge clk) disable iff (!rst_n)
