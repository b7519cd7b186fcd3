diff -ruN a/rtl/kvc_bank.sv g/rtl/kvc_bank.sv
--- a/rtl/kvc_bank.sv	2026-12-24 01:03:28.872109879 +0000
+++ g/rtl/kvc_bank.sv	2026-12-24 03:09:37.356972791 +0000
@@ -57,6 +57,10 @@
   logic [5:0]   mv_slot_q;
   logic [2:0]   mv_beat_q;
   logic [3:0]   mv_age_q;
+  logic [1:0]   fill_wait;
+  logic         fill_urgent;
+  logic         fill_sub_bank_q;
+  logic         move_write_copy;
   logic         req_valid_q;
   logic [5:0]   req_slot_q;
   logic [2:0]   req_beat_q;
@@ -172,6 +176,33 @@
     .head_grant (fill_grant)
   );
 
+  // cycles that the fill head has waited, saturating at the limit
+  always_ff @(posedge clk) begin
+    if (!bank_rst_n) begin
+      fill_wait <= 2'd0;
+    end else if (!fill_valid || fill_grant) begin
+      fill_wait <= 2'd0;
+    end else if (!fill_urgent) begin
+      fill_wait <= fill_wait + 2'd1;
+    end
+  end
+
+  assign fill_urgent = (fill_wait == 2'd3);
+
+  // a head that has waited is the head of the cycle before, so its sub-bank comes from a flop
+  always_ff @(posedge clk) begin
+    fill_sub_bank_q <= fill_beat[0];
+  end
+
+  // the arbiter's copy of the move write's valid, apart from the one that drives the write port's data
+  always_ff @(posedge clk) begin
+    if (!bank_rst_n) begin
+      move_write_copy <= 1'b0;
+    end else begin
+      move_write_copy <= wr_valid & ~wr_fill;
+    end
+  end
+
   // arbitration
   kvc_bank_arbiter u_arbiter (
     .att_valid           (att_valid),
@@ -183,6 +214,9 @@
     .move_write_sub_bank (wr_beat_q[0]),
     .fill_valid          (fill_valid),
     .fill_sub_bank       (fill_beat[0]),
+    .fill_urgent         (fill_urgent),
+    .fill_waited_sub_bank (fill_sub_bank_q),
+    .move_write_copy     (move_write_copy),
     .att_grant           (att_grant),
     .move_read_grant     (move_read_grant),
     .fill_grant          (fill_grant)
diff -ruN a/rtl/kvc_bank_arbiter.sv g/rtl/kvc_bank_arbiter.sv
--- a/rtl/kvc_bank_arbiter.sv	2026-12-24 01:03:28.877587008 +0000
+++ g/rtl/kvc_bank_arbiter.sv	2026-12-24 03:09:37.356933223 +0000
@@ -11,6 +11,9 @@
 
   input  logic       fill_valid,
   input  logic       fill_sub_bank,
+  input  logic       fill_urgent,
+  input  logic       fill_waited_sub_bank,
+  input  logic       move_write_copy,
 
   output logic       att_grant,
   output logic       move_read_grant,
@@ -18,14 +21,21 @@
 );
 
   logic move_read_aged;
+  logic fill_first;
   logic read_valid;
   logic read_sub_bank;
 
   // a re-issue (age 4 or more) takes the port ahead of the attention read, so it is never refused
   assign move_read_aged = move_read_valid & (move_age >= 4'd4);
 
+  // a fill head that has waited its limit holds the attention read for a cycle and is written in it,
+  // unless a move write or a move read of its sub-bank takes the cycle; a move read of the other
+  // sub-bank is granted beside it, so no move read is refused for a fill
+  assign fill_first = fill_urgent & ~move_write_copy
+                    & ~(move_read_valid & (move_read_sub_bank == fill_waited_sub_bank));
+
   // reads
-  assign att_grant = att_valid & ~move_read_aged
+  assign att_grant = att_valid & ~(move_read_aged | fill_first)
                    & ~(move_write_valid & (move_write_sub_bank == att_sub_bank));
 
   // the sub-bank test never fires while the top keeps move reads and writes on opposite parities
diff -ruN a/rtl/kvc_move_gen.sv g/rtl/kvc_move_gen.sv
--- a/rtl/kvc_move_gen.sv	2026-12-24 01:03:28.872432008 +0000
+++ g/rtl/kvc_move_gen.sv	2026-12-24 03:09:37.440558647 +0000
@@ -56,6 +56,7 @@
   logic [1:0] load_dst_bank;
 
   logic [N-1:0] issue;
+  logic reissue_next;
   logic [N-1:0][2:0] issue_beat;
   logic [N-1:0] chosen_q;
   logic [N-1:0][2:0] chosen_beat_q;
@@ -136,6 +137,7 @@
     .load_dst_bank  (load_dst_bank),
     .write_valid    (write_valid),
     .write_src_bank (write_src_bank),
+    .reissue_next   (reissue_next),
     .chosen_q       (chosen_q),
     .chosen_beat_q  (chosen_beat_q),
     .phase          (phase)
@@ -155,6 +157,7 @@
     .mv_beat        (mv_beat),
     .mv_age         (mv_age),
     .mv_refuse      (mv_refuse),
+    .reissue_next   (reissue_next),
     .xw_valid       (xw_valid),
     .xw_src         (xw_src),
     .xw_slot        (xw_slot),
diff -ruN a/rtl/kvc_move_inflight.sv g/rtl/kvc_move_inflight.sv
--- a/rtl/kvc_move_inflight.sv	2026-12-24 01:03:28.872450188 +0000
+++ g/rtl/kvc_move_inflight.sv	2026-12-24 03:09:37.440337386 +0000
@@ -24,6 +24,9 @@
   output logic [BANKS*4-1:0]           mv_age,
   input  logic [BANKS-1:0]             mv_refuse,
 
+  // a re-issue leaves in the next cycle, for the scheduler
+  output logic                         reissue_next,
+
   // crossbar control, index = destination bank
   output logic [BANKS-1:0]             xw_valid,
   output logic [BANKS*2-1:0]           xw_src,
@@ -61,7 +64,6 @@
   logic [BANKS-1:0] refuse_q;
   logic [BANKS-1:0] refused;
   logic [BANKS-1:0] cancel0;
-  logic [BANKS-1:0] cancel1;
 
   logic [BANKS-1:0] hold_src;
   logic [BANKS-1:0] hold_dst;
@@ -122,6 +124,15 @@
     hold_src = refused;
   end
 
+  // a cycle ahead, from the refusals as they arrive, so that the scheduler chooses no beat for the cycle
+  // of a re-issue and no chosen beat is dropped
+  always_comb begin
+    reissue_next = 1'b0;
+    for (int s = 0; s < BANKS; s++) begin
+      reissue_next = reissue_next || (live[2][s] && !cancelled[2][s] && mv_refuse[s]);
+    end
+  end
+
   // re-issues take their banks, a new beat that meets one is dropped
   always_comb begin
     for (int s = 0; s < BANKS; s++) begin
@@ -146,30 +157,26 @@
     end
   end
 
-  // cancels: the successor of a refused beat, two cycles behind it, and any beat
-  // chosen on a view that missed the cancel, drop or refusal of its predecessor
-  // (an older entry whose source is the successor's destination, same beat)
+  // cancels: any beat chosen on a view that missed the cancel or drop of its
+  // predecessor (an older entry whose source is the successor's destination, same
+  // beat). A refusal cancels nothing, because the re-issue reads at edge 6 and a
+  // successor cannot write before edge 9, and the scheduler chooses no beat that a
+  // re-issue would drop, so none of these fires
   always_comb begin
     for (int s = 0; s < BANKS; s++) begin
       issue_t command0;
-      issue_t command1;
       logic [1:0] bank0;
-      logic [1:0] bank1;
       logic after_cancel;
-      logic after_refusal;
+      logic after_late_cancel;
       logic after_drop;
       command0 = stage[0][s];
-      command1 = stage[1][s];
       bank0 = command0.dst_bank;
-      bank1 = command1.dst_bank;
       after_cancel = live[2][bank0] && cancelled[2][bank0] && (stage[2][bank0].entry != command0.entry) &&
         (stage[2][bank0].slot == command0.dst_slot) && (stage[2][bank0].beat == command0.beat);
-      after_refusal = live[4][bank0] && (cancelled[4][bank0] || refused4[bank0]) && (stage[4][bank0].entry != command0.entry) &&
+      after_late_cancel = live[4][bank0] && cancelled[4][bank0] && (stage[4][bank0].entry != command0.entry) &&
         (stage[4][bank0].slot == command0.dst_slot) && (stage[4][bank0].beat == command0.beat);
       after_drop = drop_valid[2][bank0] && (drop_slot[2][bank0] == command0.dst_slot) && (drop_beat[2][bank0] == command0.beat);
-      cancel0[s] = live[0][s] && (after_cancel || after_refusal || after_drop);
-      cancel1[s] = live[1][s] && !cancelled[1][s] && refused[bank1] && (stage[3][bank1].entry != command1.entry) &&
-        (stage[3][bank1].slot == command1.dst_slot) && (stage[3][bank1].beat == command1.beat);
+      cancel0[s] = live[0][s] && (after_cancel || after_late_cancel || after_drop);
     end
   end
 
@@ -182,7 +189,7 @@
     end else begin
       live <= {live[STAGES-2:0], next_live};
       cancelled[1] <= cancel0;
-      cancelled[2] <= cancelled[1] | cancel1;
+      cancelled[2] <= cancelled[1];
       cancelled[3] <= cancelled[2];
       cancelled[4] <= cancelled[3];
       refused4 <= refused;
@@ -269,6 +276,10 @@
       a_one_dst_bank: assert property (@(posedge clk) disable iff (!rst_n)
         !(live[0][s] && live[0][t] && (stage[0][s].dst_bank == stage[0][t].dst_bank)));
     end
+    a_no_cancel: assert property (@(posedge clk) disable iff (!rst_n)
+      !cancel0[s] && !dropped[s]);
+    a_reissue_read: assert property (@(posedge clk) disable iff (!rst_n)
+      live[3][s] && (stage[3][s].age != 4'd0) |-> !refuse_q[s]);
     a_reissue: assert property (@(posedge clk) disable iff (!rst_n)
       refused[s] |=> live[0][s] && (stage[0][s].entry == $past(stage[3][s].entry)) &&
         (stage[0][s].beat == $past(stage[3][s].beat)) && (stage[0][s].slot == $past(stage[3][s].slot)));
diff -ruN a/rtl/kvc_move_sched.sv g/rtl/kvc_move_sched.sv
--- a/rtl/kvc_move_sched.sv	2026-12-24 01:03:28.872511064 +0000
+++ g/rtl/kvc_move_sched.sv	2026-12-24 03:09:37.440483448 +0000
@@ -25,6 +25,9 @@
   input  logic [BANKS-1:0]             write_valid,
   input  logic [BANKS-1:0][1:0]        write_src_bank,
 
+  // a re-issue leaves with the chosen beats
+  input  logic                         reissue_next,
+
   // entries chosen for the beat commands of the next cycle
   output logic [N-1:0]                 chosen_q,
   output logic [N-1:0][2:0]            chosen_beat_q,
@@ -212,7 +215,7 @@
     if (!rst_n) begin
       chosen_q <= '0;
     end else begin
-      chosen_q <= chosen;
+      chosen_q <= reissue_next ? '0 : chosen;
     end
   end
 
