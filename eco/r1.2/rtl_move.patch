diff --git a/rtl/kvc_move_gen.sv b/rtl/kvc_move_gen.sv
--- a/rtl/kvc_move_gen.sv
+++ b/rtl/kvc_move_gen.sv
@@ -61,9 +61,6 @@ module kvc_move_gen
   logic [N-1:0][2:0] issue_beat;
   logic [N-1:0] chosen_q;
   logic [N-1:0][2:0] chosen_beat_q;
-  logic [BANKS-1:0] cancel_valid;
-  logic [BANKS-1:0][4:0] cancel_entry;
-  logic [BANKS-1:0][2:0] cancel_beat;
   logic [BANKS-1:0] write_valid;
   logic [BANKS-1:0][4:0] write_entry;
   logic [BANKS-1:0][2:0] write_beat;
@@ -91,6 +88,7 @@ module kvc_move_gen
   kvc_move_table u_table (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .q_valid        (q_valid),
     .q_data         (q_data),
     .q_ready        (q_ready),
@@ -98,9 +96,6 @@ module kvc_move_gen
     .map_clr_slot   (map_clr_slot),
     .issue          (issue),
     .issue_beat     (issue_beat),
-    .cancel_valid   (cancel_valid),
-    .cancel_entry   (cancel_entry),
-    .cancel_beat    (cancel_beat),
     .write_valid    (write_valid),
     .write_entry    (write_entry),
     .write_beat     (write_beat),
@@ -125,6 +120,7 @@ module kvc_move_gen
   kvc_move_sched u_sched (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .valid          (valid),
     .eop            (eop),
     .src            (src),
@@ -147,6 +143,7 @@ module kvc_move_gen
   kvc_move_inflight u_inflight (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .chosen_q       (chosen_q),
     .chosen_beat_q  (chosen_beat_q),
     .src            (src),
@@ -163,9 +160,6 @@ module kvc_move_gen
     .xw_src         (xw_src),
     .xw_slot        (xw_slot),
     .xw_beat        (xw_beat),
-    .cancel_valid   (cancel_valid),
-    .cancel_entry   (cancel_entry),
-    .cancel_beat    (cancel_beat),
     .write_valid    (write_valid),
     .write_entry    (write_entry),
     .write_beat     (write_beat),
diff --git a/rtl/kvc_move_inflight.sv b/rtl/kvc_move_inflight.sv
--- a/rtl/kvc_move_inflight.sv
+++ b/rtl/kvc_move_inflight.sv
@@ -6,6 +6,7 @@ module kvc_move_inflight
 (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   // entries chosen by the scheduler and their slots
   input  logic [N-1:0]                 chosen_q,
@@ -34,9 +35,6 @@ module kvc_move_inflight
   output logic [BANKS*3-1:0]           xw_beat,
 
   // table updates
-  output logic [BANKS-1:0]             cancel_valid,
-  output logic [BANKS-1:0][4:0]        cancel_entry,
-  output logic [BANKS-1:0][2:0]        cancel_beat,
   output logic [BANKS-1:0]             write_valid,
   output logic [BANKS-1:0][4:0]        write_entry,
   output logic [BANKS-1:0][2:0]        write_beat,
@@ -58,26 +56,17 @@ module kvc_move_inflight
 
   // stage n holds the command issued at edge n, index = source bank
   logic [STAGES-1:0][BANKS-1:0] live;
-  logic [STAGES-1:1][BANKS-1:0] cancelled;
   issue_t [STAGES-1:0][BANKS-1:0] stage;
+  logic [STAGES-1:0][BANKS-1:0] stage_any;
   logic [BANKS-1:0] refused4;
   logic [BANKS-1:0] refuse_q;
   logic [BANKS-1:0] refused;
-  logic [BANKS-1:0] cancel0;
 
-  logic [BANKS-1:0] hold_src;
-  logic [BANKS-1:0] hold_dst;
   logic [BANKS-1:0] new_valid;
   issue_t [BANKS-1:0] new_issue;
-  logic [BANKS-1:0] dropped;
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
@@ -103,8 +92,7 @@ module kvc_move_inflight
     end
   end
 
-  // refusal of the command issued three cycles ago (edge 3); a refusal of a
-  // cancelled command is ignored
+  // refusal of the command issued three cycles ago (edge 3)
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       refuse_q <= '0;
@@ -114,35 +102,23 @@ module kvc_move_inflight
   end
 
   always_comb begin
-    hold_dst = '0;
     for (int s = 0; s < BANKS; s++) begin
-      refused[s] = live[3][s] && !cancelled[3][s] && refuse_q[s];
-      if (refused[s]) begin
-        hold_dst[stage[3][s].dst_bank] = 1'b1;
-      end
+      refused[s] = live[3][s] && refuse_q[s];
     end
-    hold_src = refused;
   end
 
-  // a cycle ahead, from the refusals as they arrive, so that the scheduler chooses no beat for the cycle
-  // of a re-issue and no chosen beat is dropped
+  // a cycle ahead, from the refusals as they arrive: the scheduler chooses no
+  // beat for the cycle of a re-issue, so a re-issue meets no new beat and
+  // every chosen beat leaves
   always_comb begin
     reissue_next = 1'b0;
     for (int s = 0; s < BANKS; s++) begin
-      reissue_next = reissue_next || (live[2][s] && !cancelled[2][s] && mv_refuse[s]);
+      reissue_next = reissue_next || (live[2][s] && mv_refuse[s]);
     end
   end
 
-  // re-issues take their banks, a new beat that meets one is dropped
-  always_comb begin
-    for (int s = 0; s < BANKS; s++) begin
-      dropped[s] = new_valid[s] && (hold_src[s] || hold_dst[new_issue[s].dst_bank]);
-    end
-    for (int e = 0; e < N; e++) begin
-      issue[e] = chosen_q[e] && !hold_src[src[e][1:0]] && !hold_dst[dst[e][1:0]];
-      issue_beat[e] = chosen_beat_q[e];
-    end
-  end
+  assign issue = chosen_q;
+  assign issue_beat = chosen_beat_q;
 
   always_comb begin
     for (int s = 0; s < BANKS; s++) begin
@@ -151,60 +127,60 @@ module kvc_move_inflight
         next_issue[s] = stage[3][s];
         next_issue[s].age = (stage[3][s].age > 4'd11) ? 4'd15 : stage[3][s].age + 4'd4;
       end else begin
-        next_live[s] = new_valid[s] && !dropped[s];
+        next_live[s] = new_valid[s];
         next_issue[s] = new_issue[s];
       end
     end
   end
 
-  // cancels: any beat chosen on a view that missed the cancel or drop of its
-  // predecessor (an older entry whose source is the successor's destination, same
-  // beat). A refusal cancels nothing, because the re-issue reads at edge 6 and a
-  // successor cannot write before edge 9, and the scheduler chooses no beat that a
-  // re-issue would drop, so none of these fires
-  always_comb begin
-    for (int s = 0; s < BANKS; s++) begin
-      issue_t command0;
-      logic [1:0] bank0;
-      logic after_cancel;
-      logic after_late_cancel;
-      logic after_drop;
-      command0 = stage[0][s];
-      bank0 = command0.dst_bank;
-      after_cancel = live[2][bank0] && cancelled[2][bank0] && (stage[2][bank0].entry != command0.entry) &&
-        (stage[2][bank0].slot == command0.dst_slot) && (stage[2][bank0].beat == command0.beat);
-      after_late_cancel = live[4][bank0] && cancelled[4][bank0] && (stage[4][bank0].entry != command0.entry) &&
-        (stage[4][bank0].slot == command0.dst_slot) && (stage[4][bank0].beat == command0.beat);
-      after_drop = drop_valid[2][bank0] && (drop_slot[2][bank0] == command0.dst_slot) && (drop_beat[2][bank0] == command0.beat);
-      cancel0[s] = live[0][s] && (after_cancel || after_late_cancel || after_drop);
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
-      cancelled[2] <= cancelled[1];
-      cancelled[3] <= cancelled[2];
-      cancelled[4] <= cancelled[3];
       refused4 <= refused;
-      drop_valid <= {drop_valid[1:0], dropped};
     end
   end
 
-  always_ff @(posedge clk) begin
-    stage <= {stage[STAGES-2:0], next_issue};
-    for (int s = 0; s < BANKS; s++) begin
-      drop_slot[0][s] <= new_issue[s].slot;
-      drop_beat[0][s] <= new_issue[s].beat;
+  // command stages, zero while empty; a stage loads when it or the stage
+  // before it holds a command
+  always_comb begin
+    for (int n = 0; n < STAGES; n++) begin
+      for (int s = 0; s < BANKS; s++) begin
+        stage_any[n][s] = (stage[n][s] != '0);
+      end
+    end
+  end
+
+  for (genvar s = 0; s < BANKS; s++) begin : g_lane
+    logic [STAGES-1:0] stage_enable;
+    logic [STAGES-1:0] stage_clk;
+
+    assign stage_enable[0] = new_valid[s] | refused[s] | stage_any[0][s];
+
+    for (genvar n = 1; n < STAGES; n++) begin : g_enable
+      assign stage_enable[n] = stage_any[n-1][s] | stage_any[n][s];
+    end
+
+    for (genvar n = 0; n < STAGES; n++) begin : g_gate
+      kvc_clock_gate u_stage_gate (
+        .clk         (clk),
+        .enable      (stage_enable[n]),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk[n])
+      );
+    end
+
+    always_ff @(posedge stage_clk[0]) begin
+      stage[0][s] <= next_issue[s];
+    end
+
+    for (genvar n = 1; n < STAGES; n++) begin : g_shift
+      always_ff @(posedge stage_clk[n]) begin
+        stage[n][s] <= stage[n-1][s];
+      end
     end
-    drop_slot[2:1] <= drop_slot[1:0];
-    drop_beat[2:1] <= drop_beat[1:0];
   end
 
   always_comb begin
@@ -216,16 +192,7 @@ module kvc_move_inflight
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
@@ -234,7 +201,7 @@ module kvc_move_inflight
     xw_next_entry = '0;
     for (int d = 0; d < BANKS; d++) begin
       for (int s = 0; s < BANKS; s++) begin
-        if (live[4][s] && !cancelled[4][s] && !refused4[s] && (stage[4][s].dst_bank == 2'(d))) begin
+        if (live[4][s] && !refused4[s] && (stage[4][s].dst_bank == 2'(d))) begin
           xw_next_valid[d] = 1'b1;
           xw_next_src[d] = xw_next_src[d] | 2'(s);
           xw_next_slot[d] = xw_next_slot[d] | stage[4][s].dst_slot;
@@ -255,8 +222,19 @@ module kvc_move_inflight
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int d = 0; d < BANKS; d++) begin
+  // write fields of each destination bank, zero while idle
+  for (genvar d = 0; d < BANKS; d++) begin : g_dst
+    logic field_clk;
+
+    kvc_clock_gate u_field_gate (
+      .clk         (clk),
+      .enable      (xw_next_valid[d] | ({xw_src[2*d +: 2], xw_slot[6*d +: 6], xw_beat[3*d +: 3], xw_entry[d]} != '0) |
+                    ({write_src_bank[d], write_beat[d], write_entry[d]} != '0)),
+      .test_enable (scan_en),
+      .gated_clk   (field_clk)
+    );
+
+    always_ff @(posedge field_clk) begin
       xw_src[2*d +: 2] <= xw_next_src[d];
       xw_slot[6*d +: 6] <= xw_next_slot[d];
       xw_beat[3*d +: 3] <= xw_next_beat[d];
@@ -277,7 +255,7 @@ module kvc_move_inflight
         !(live[0][s] && live[0][t] && (stage[0][s].dst_bank == stage[0][t].dst_bank)));
     end
     a_no_cancel: assert property (@(posedge clk) disable iff (!rst_n)
-      !cancel0[s] && !dropped[s]);
+      refused[s] |-> (chosen_q == '0));
     a_reissue_read: assert property (@(posedge clk) disable iff (!rst_n)
       live[3][s] && (stage[3][s].age != 4'd0) |-> !refuse_q[s]);
     a_reissue: assert property (@(posedge clk) disable iff (!rst_n)
@@ -287,10 +265,10 @@ module kvc_move_inflight
 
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
diff --git a/rtl/kvc_move_match.sv b/rtl/kvc_move_match.sv
--- a/rtl/kvc_move_match.sv
+++ b/rtl/kvc_move_match.sv
@@ -3,9 +3,12 @@ module kvc_move_match
 (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
-  // unwritten beats of each bank pair, index {source bank, destination bank}
+  // unwritten beats of each bank pair, index {source bank, destination bank},
+  // and a step of a count that can change its weight
   input  logic [15:0][7:0]             pair_left,
+  input  logic                         left_step,
 
   // registered bank pairs with an eligible beat, and a pair that must be served
   input  logic [BANKS-1:0][BANKS-1:0]  pair_ready,
@@ -43,6 +46,8 @@ module kvc_move_match
   logic [BANKS-1:0][BANKS-1:0] complete_match;
   logic [BANKS-1:0][BANKS-1:0] partial_match;
   logic [3:0] rotate;
+  logic step_q;
+  logic ahead_clk;
 
   // pair weight: beats left in classes of eight
   always_comb begin
@@ -66,9 +71,22 @@ module kvc_move_match
     end
   end
 
+  // the weights change only in the cycle after a count step that can move
+  // them, or after a reset
+  always_ff @(posedge clk) begin
+    step_q <= left_step || !rst_n;
+  end
+
+  kvc_clock_gate u_ahead_gate (
+    .clk         (clk),
+    .enable      (step_q | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (ahead_clk)
+  );
+
   // permutation i ahead of j (i < j), one cycle behind the counts; ties go to
   // the lower index
-  always_ff @(posedge clk) begin
+  always_ff @(posedge ahead_clk) begin
     for (int i = 0; i < 24; i++) begin
       for (int j = i + 1; j < 24; j++) begin
         ahead[pair_index(i, j)] <= (score[i] >= score[j]);
diff --git a/rtl/kvc_move_sched.sv b/rtl/kvc_move_sched.sv
--- a/rtl/kvc_move_sched.sv
+++ b/rtl/kvc_move_sched.sv
@@ -7,6 +7,7 @@ module kvc_move_sched
 (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   // registered table state
   input  logic [N-1:0]                 valid,
@@ -56,6 +57,12 @@ module kvc_move_sched
   logic [BANKS-1:0][BANKS-1:0] grant;
   logic [N-1:0] chosen;
 
+  logic moves_present;
+  logic choice_clk;
+  logic write_clk;
+  logic [15:0] weight_step;
+  logic left_step;
+
   // cycle parity; a beat command during cycle c carries beat parity c[0]
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -132,7 +139,18 @@ module kvc_move_sched
     end
   end
 
-  always_ff @(posedge clk) begin
+  // choice state, all zero while the table holds no move
+  assign moves_present = ((valid & ~eop) != '0);
+
+  kvc_clock_gate u_choice_gate (
+    .clk         (clk),
+    .enable      (moves_present | (eligible_q != '0) | (pair_ready_q != '0) | (forced_q != '0) |
+                  (chosen_q != '0) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (choice_clk)
+  );
+
+  always_ff @(posedge choice_clk) begin
     if (!rst_n) begin
       eligible_q <= '0;
       pair_ready_q <= '0;
@@ -172,7 +190,14 @@ module kvc_move_sched
   end
 
   // unwritten beats per bank pair, counted one cycle after the load or write
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      ((write_valid != '0) | (pair_write != '0) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     if (!rst_n) begin
       pair_write <= '0;
     end else begin
@@ -184,22 +209,40 @@ module kvc_move_sched
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      pair_left <= '0;
-    end else begin
-      for (int p = 0; p < 16; p++) begin
-        logic add;
-        add = load_move && ({load_src_bank, load_dst_bank} == 4'(p));
+  for (genvar p = 0; p < 16; p++) begin : g_pair
+    logic add;
+    logic left_clk;
+
+    assign add = load_move && ({load_src_bank, load_dst_bank} == 4'(p));
+
+    kvc_clock_gate u_left_gate (
+      .clk         (clk),
+      .enable      (add | pair_write[p] | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (left_clk)
+    );
+
+    always_ff @(posedge left_clk) begin
+      if (!rst_n) begin
+        pair_left[p] <= '0;
+      end else begin
         pair_left[p] <= pair_left[p] + (add ? 8'd8 : 8'd0) - (pair_write[p] ? 8'd1 : 8'd0);
       end
     end
+
+    // the weight, (count - 1) / 8 capped at 3, can move on a step down only
+    // from a count of 1 or 0 modulo 8
+    assign weight_step[p] = add || (pair_write[p] && (pair_left[p][2:1] == 2'd0));
   end
 
+  assign left_step = (weight_step != '0);
+
   kvc_move_match u_match (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .pair_left   (pair_left),
+    .left_step   (left_step),
     .pair_ready  (pair_ready_q),
     .forced      (forced_q),
     .match       (grant)
@@ -211,7 +254,7 @@ module kvc_move_sched
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge choice_clk) begin
     if (!rst_n) begin
       chosen_q <= '0;
     end else begin
diff --git a/rtl/kvc_move_table.sv b/rtl/kvc_move_table.sv
--- a/rtl/kvc_move_table.sv
+++ b/rtl/kvc_move_table.sv
@@ -7,6 +7,7 @@ module kvc_move_table
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
 
   // descriptor queue head
   input  logic                   q_valid,
@@ -18,9 +19,6 @@ module kvc_move_table
   // beat state updates
   input  logic [N-1:0]           issue,
   input  logic [N-1:0][2:0]      issue_beat,
-  input  logic [BANKS-1:0]       cancel_valid,
-  input  logic [BANKS-1:0][4:0]  cancel_entry,
-  input  logic [BANKS-1:0][2:0]  cancel_beat,
   input  logic [BANKS-1:0]       write_valid,
   input  logic [BANKS-1:0][4:0]  write_entry,
   input  logic [BANKS-1:0][2:0]  write_beat,
@@ -70,11 +68,12 @@ module kvc_move_table
   logic [2:0] end_tag_next;
 
   logic [N-1:0][BANKS-1:0] write_hit;
-  logic [N-1:0][BANKS-1:0] cancel_hit;
   logic [BANKS-1:0][7:0] write_select;
-  logic [BANKS-1:0][7:0] cancel_select;
   logic [N-1:0][7:0] set_written;
-  logic [N-1:0][7:0] clear_issued;
+
+  logic retire_any;
+  logic clear_q;
+  logic tail_clk;
 
   // ring of one-hot pointers: the head is the oldest valid entry, so the
   // ring is full when head and tail meet over a valid entry; the age split
@@ -93,16 +92,12 @@ module kvc_move_table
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
@@ -140,15 +135,26 @@ module kvc_move_table
     end
   end
 
+  kvc_clock_gate u_tail_gate (
+    .clk         (clk),
+    .enable      (q_valid | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (tail_clk)
+  );
+
+  always_ff @(posedge tail_clk) begin
+    if (!rst_n) begin
+      tail <= N'(1);
+    end else if (load) begin
+      tail <= {tail[N-2:0], tail[N-1]};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       head <= N'(1);
-      tail <= N'(1);
       upper <= '1;
     end else begin
-      if (load) begin
-        tail <= {tail[N-2:0], tail[N-1]};
-      end
       head <= head_next;
       for (int e = 0; e < N; e++) begin
         upper[e] <= ((head & ((N'(2) << e) - 1'b1)) != '0);
@@ -185,58 +191,94 @@ module kvc_move_table
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < N; e++) begin
-      wait_mask[e] <= wait_next[e];
-      if (load && tail[e]) begin
-        follow_mask[e] <= new_follow;
-      end else begin
-        follow_mask[e] <= follow_mask[e] & valid & ~retire;
-      end
-    end
-  end
-
   always_comb begin
     for (int e = 0; e < N; e++) begin
       blocked[e] = (wait_mask[e] != '0);
     end
   end
 
-  // entry fields; an end of path keeps its tag in the source field
+  // a mask bit set at the load in the cycle of that entry's retire clears one
+  // cycle later through valid, so the mask gates stay open for the cycle after
+  // any retire or reset
+  assign retire_any = (retire != '0);
+
   always_ff @(posedge clk) begin
-    for (int e = 0; e < N; e++) begin
-      if (load && tail[e]) begin
+    clear_q <= retire_any || !rst_n;
+  end
+
+  for (genvar e = 0; e < N; e++) begin : g_entry
+    logic entry_load;
+    logic field_clk;
+    logic mask_clk;
+    logic beat_clk;
+
+    assign entry_load = load && tail[e];
+
+    // entry fields; an end of path keeps its tag in the source field
+    kvc_clock_gate u_field_gate (
+      .clk         (clk),
+      .enable      ((q_valid & tail[e]) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (field_clk)
+    );
+
+    always_ff @(posedge field_clk) begin
+      if (entry_load) begin
         src[e] <= load_eop ? {5'd0, q_data[62:60]} : load_src;
         dst[e] <= load_dst;
       end
     end
-  end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      valid <= '0;
-      eop <= '0;
-    end else begin
-      for (int e = 0; e < N; e++) begin
-        if (load && tail[e]) begin
-          valid[e] <= 1'b1;
-          eop[e] <= load_eop;
-        end else if (retire[e]) begin
-          valid[e] <= 1'b0;
-        end
+    always_ff @(posedge field_clk) begin
+      if (!rst_n) begin
+        eop[e] <= 1'b0;
+      end else if (entry_load) begin
+        eop[e] <= load_eop;
       end
     end
-  end
 
-  // beat state: issued (in flight or written) and written, set up at the load
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < N; e++) begin
-      if (load && tail[e]) begin
+    // valid bit and dependency masks, which change only at the load or a retire
+    kvc_clock_gate u_mask_gate (
+      .clk         (clk),
+      .enable      ((q_valid & tail[e]) | retire_any | clear_q | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
+      if (!rst_n) begin
+        valid[e] <= 1'b0;
+      end else if (entry_load) begin
+        valid[e] <= 1'b1;
+      end else if (retire[e]) begin
+        valid[e] <= 1'b0;
+      end
+    end
+
+    always_ff @(posedge mask_clk) begin
+      wait_mask[e] <= wait_next[e];
+      if (entry_load) begin
+        follow_mask[e] <= new_follow;
+      end else begin
+        follow_mask[e] <= follow_mask[e] & valid & ~retire;
+      end
+    end
+
+    // beat state: issued (in flight or written) and written, set up at the load
+    kvc_clock_gate u_beat_gate (
+      .clk         (clk),
+      .enable      ((q_valid & tail[e]) | issue[e] | (write_hit[e] != '0)),
+      .test_enable (scan_en),
+      .gated_clk   (beat_clk)
+    );
+
+    always_ff @(posedge beat_clk) begin
+      if (entry_load) begin
         written[e] <= '0;
         issued[e] <= '0;
       end else begin
         written[e] <= written[e] | set_written[e];
-        issued[e] <= (issued[e] | (issue[e] ? (8'b1 << issue_beat[e]) : 8'd0)) & ~clear_issued[e];
+        issued[e] <= issued[e] | (issue[e] ? (8'b1 << issue_beat[e]) : 8'd0);
       end
     end
   end
@@ -273,13 +315,13 @@ module kvc_move_table
     end
   end
 
-  // a beat is written once, a cancelled beat was never written, and at most one
-  // path ends in a cycle
+  // a beat is written once and only after its issue, which is never taken
+  // back, and at most one path ends in a cycle
   for (genvar e = 0; e < N; e++) begin : g_beats
     a_write_once: assert property (@(posedge clk) disable iff (!rst_n)
       (set_written[e] & written[e]) == '0 && (set_written[e] == '0 || (valid[e] && !eop[e])));
-    a_cancel_unwritten: assert property (@(posedge clk) disable iff (!rst_n)
-      (clear_issued[e] & (written[e] | set_written[e] | ~issued[e])) == '0);
+    a_write_issued: assert property (@(posedge clk) disable iff (!rst_n)
+      (set_written[e] & ~issued[e]) == '0);
   end
 
   a_ring: assert property (@(posedge clk) disable iff (!rst_n)
