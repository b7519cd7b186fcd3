diff --git a/rtl/kvc_accept_remap.sv b/rtl/kvc_accept_remap.sv
--- a/rtl/kvc_accept_remap.sv
+++ b/rtl/kvc_accept_remap.sv
@@ -3,6 +3,7 @@ module kvc_accept_remap
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   // accept from the decoder, held there until done
   input  logic         start,
@@ -20,6 +21,7 @@ module kvc_accept_remap
   // path record
   input  logic         record_ready,
   input  logic [2:0]   record_tag,
+  output logic         record_window,
   output logic         record_write,
   output logic [63:0]  record_freed,
   output logic [6:0]   record_count,
@@ -76,6 +78,13 @@ module kvc_accept_remap
   logic [6:0]      freed_sum;
   logic [6:0]      accepted_sum;
 
+  logic            rank_clk;
+  logic            issue_clk;
+  logic            bytes_clk;
+  logic            window_clk;
+  logic            freed_clk;
+  logic            total_clk;
+
   assign offset = base_dst - base;
   assign offset_zero = offset == 8'd0;
 
@@ -123,7 +132,14 @@ module kvc_accept_remap
 
   assign advance = (state == RANK) & (remaining != '0) & (~issue_valid | issue_fire);
 
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_rank_gate (
+    .clk         (clk),
+    .enable      (start | (state == RANK)),
+    .test_enable (scan_en),
+    .gated_clk   (rank_clk)
+  );
+
+  always_ff @(posedge rank_clk) begin
     if (start) begin
       remaining <= mask;
       rank <= '0;
@@ -145,7 +161,14 @@ module kvc_accept_remap
     end
   end
 
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (state == RANK),
+    .test_enable (scan_en),
+    .gated_clk   (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
     if (advance) begin
       issue_position <= lowest;
       issue_rank <= rank[5:0];
@@ -176,6 +199,7 @@ module kvc_accept_remap
   assign desc_data = done ? {1'b1, record_tag, 60'd0}
                           : {1'b0, record_tag, 44'd0, issue_src, issue_dest};
   assign record_write = done;
+  assign record_window = state == FINISH;
 
   // freed positions: draft positions outside the destination window; with an
   // offset of 64 or more only the wrapped tail of the window overlaps positions 0 to 63
@@ -199,23 +223,56 @@ module kvc_accept_remap
   assign window_end = 9'(offset) + 9'(accepted);
   assign kept = offset_zero ? 8'(accepted) : (window_end[8] ? window_end[7:0] : 8'd0);
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      for (int k = 0; k < 8; k++) begin
-        mask_bytes[k] <= 4'($countones(mask[k*8 +: 8]));
-      end
+  kvc_clock_gate u_bytes_gate (
+    .clk         (clk),
+    .enable      (start),
+    .test_enable (scan_en),
+    .gated_clk   (bytes_clk)
+  );
+
+  always_ff @(posedge bytes_clk) begin
+    for (int k = 0; k < 8; k++) begin
+      mask_bytes[k] <= 4'($countones(mask[k*8 +: 8]));
     end
+  end
+
+  kvc_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (prologue[0] | prologue[1]),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
     if (prologue[0]) begin
       accepted <= accepted_sum;
     end
     if (prologue[1]) begin
       kept_q <= kept;
     end
-    if (prologue[2]) begin
-      for (int p = 0; p < 64; p++) begin
-        record_freed[p] <= draft[p] & (8'(p) >= kept_q);
-      end
+  end
+
+  kvc_clock_gate u_freed_gate (
+    .clk         (clk),
+    .enable      (prologue[2]),
+    .test_enable (scan_en),
+    .gated_clk   (freed_clk)
+  );
+
+  always_ff @(posedge freed_clk) begin
+    for (int p = 0; p < 64; p++) begin
+      record_freed[p] <= draft[p] & (8'(p) >= kept_q);
     end
+  end
+
+  kvc_clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (prologue[3] | prologue[4]),
+    .test_enable (scan_en),
+    .gated_clk   (total_clk)
+  );
+
+  always_ff @(posedge total_clk) begin
     if (prologue[3]) begin
       for (int k = 0; k < 8; k++) begin
         freed_bytes[k] <= 4'($countones(record_freed[k*8 +: 8]));
diff --git a/rtl/kvc_bank.sv b/rtl/kvc_bank.sv
--- a/rtl/kvc_bank.sv
+++ b/rtl/kvc_bank.sv
@@ -94,6 +94,7 @@ module kvc_bank
   logic [255:0] write_data;
   logic [1:0]   sram_ce;
   logic [1:0]   sram_we;
+  logic [1:0]   sram_clock_enable;
   logic [7:0]   sram_addr [2];
   logic [255:0] sram_rdata [2];
 
@@ -236,24 +237,35 @@ module kvc_bank
     assign sram_we[s] = write_valid & (write_sub_bank == 1'(s));
     assign sram_ce[s] = sram_we[s] | (read_valid & (read_sub_bank == 1'(s)));
     assign sram_addr[s] = sram_we[s] ? write_row : read_row;
+
+    // macro clock, on every request for the sub-bank whether granted or not, which
+    // keeps the grant logic out of the gate's enable
+    assign sram_clock_enable[s] = (att_valid & (att_beat[0] == 1'(s)))
+                                | (mv_valid_q & (mv_beat_q[0] == 1'(s)))
+                                | (move_write & (wr_beat_q[0] == 1'(s)))
+                                | (fill_valid & (fill_beat[0] == 1'(s)));
   end
 
   kvc_sram_256x256 u_sram0 (
-    .clk   (clk),
-    .ce    (sram_ce[0]),
-    .we    (sram_we[0]),
-    .addr  (sram_addr[0]),
-    .wdata (write_data),
-    .rdata (sram_rdata[0])
+    .clk          (clk),
+    .clock_enable (sram_clock_enable[0]),
+    .test_enable  (scan_en),
+    .ce           (sram_ce[0]),
+    .we           (sram_we[0]),
+    .addr         (sram_addr[0]),
+    .wdata        (write_data),
+    .rdata        (sram_rdata[0])
   );
 
   kvc_sram_256x256 u_sram1 (
-    .clk   (clk),
-    .ce    (sram_ce[1]),
-    .we    (sram_we[1]),
-    .addr  (sram_addr[1]),
-    .wdata (write_data),
-    .rdata (sram_rdata[1])
+    .clk          (clk),
+    .clock_enable (sram_clock_enable[1]),
+    .test_enable  (scan_en),
+    .ce           (sram_ce[1]),
+    .we           (sram_we[1]),
+    .addr         (sram_addr[1]),
+    .wdata        (write_data),
+    .rdata        (sram_rdata[1])
   );
 
   // arbitration results
@@ -357,6 +369,9 @@ module kvc_bank
   a_sub_bank_conflict: assert property (@(posedge clk) disable iff (!bank_rst_n)
     !(read_valid && write_valid && read_sub_bank == write_sub_bank));
 
+  a_sram_clock: assert property (@(posedge clk) disable iff (!bank_rst_n)
+    (sram_ce & ~sram_clock_enable) == 2'b00);
+
   // move reads and move writes sit on opposite parities
   a_move_parity: assert property (@(posedge clk) disable iff (!bank_rst_n)
     !(mv_valid_q && move_write && mv_beat_q[0] == wr_beat_q[0]));
diff --git a/rtl/kvc_desc_queue.sv b/rtl/kvc_desc_queue.sv
--- a/rtl/kvc_desc_queue.sv
+++ b/rtl/kvc_desc_queue.sv
@@ -3,6 +3,7 @@ module kvc_desc_queue
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        in_valid,
   output logic        in_ready,
@@ -88,6 +89,7 @@ module kvc_desc_queue
 
   kvc_regfile_128x64 u_regfile (
     .clk          (clk),
+    .test_enable  (scan_en),
     .read_enable  (read),
     .read_addr    (read_addr),
     .read_data    (read_data),
diff --git a/rtl/kvc_dest_map.sv b/rtl/kvc_dest_map.sv
--- a/rtl/kvc_dest_map.sv
+++ b/rtl/kvc_dest_map.sv
@@ -1,27 +1,50 @@
 module kvc_dest_map (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
+  // each window covers its valid, from registers
+  input  logic         set_window,
   input  logic         set_valid,
   input  logic [7:0]   set_slot,
+  input  logic         clear_window,
   input  logic         clear_valid,
   input  logic [7:0]   clear_slot,
 
   output logic [255:0] pending
 );
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      pending <= '0;
-    end else begin
-      for (int s = 0; s < 256; s++) begin
-        if (set_valid & (set_slot == 8'(s))) begin
-          pending[s] <= 1'b1;
-        end else if (clear_valid & (clear_slot == 8'(s))) begin
-          pending[s] <= 1'b0;
+  // map words, clocked for the words that the set and clear slots fall in
+  for (genvar g = 0; g < 4; g++) begin : g_word
+    logic        word_enable;
+    logic        word_clk;
+    logic [63:0] word;
+
+    assign word_enable = ~rst_n | (set_window & (set_slot[7:6] == 2'(g)))
+                       | (clear_window & (clear_slot[7:6] == 2'(g)));
+
+    kvc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (word_enable),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (!rst_n) begin
+        word <= '0;
+      end else begin
+        for (int p = 0; p < 64; p++) begin
+          if (set_valid & (set_slot == 8'(g*64 + p))) begin
+            word[p] <= 1'b1;
+          end else if (clear_valid & (clear_slot == 8'(g*64 + p))) begin
+            word[p] <= 1'b0;
+          end
         end
       end
     end
+
+    assign pending[g*64 +: 64] = word;
   end
 
   // the remap sets a bit only after seeing it clear, and a move clears only its own bit
@@ -31,4 +54,10 @@ module kvc_dest_map (
   a_set_once: assert property (@(posedge clk) disable iff (!rst_n)
     !(set_valid && pending[set_slot]));
 
+  a_set_window: assert property (@(posedge clk) disable iff (!rst_n)
+    set_valid |-> set_window);
+
+  a_clear_window: assert property (@(posedge clk) disable iff (!rst_n)
+    clear_valid |-> clear_window);
+
 endmodule
diff --git a/rtl/kvc_fill_input.sv b/rtl/kvc_fill_input.sv
--- a/rtl/kvc_fill_input.sv
+++ b/rtl/kvc_fill_input.sv
@@ -163,13 +163,25 @@ module kvc_fill_input
 
   // the free entry under the write index takes the port every cycle; only
   // the index and the valid bit depend on the fill being accepted
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < QUEUE; i++) begin
-      if ((write_index == 2'(i)) & ~entry_valid[i]) begin
-        entry_slot[i] <= fill_slot;
-        entry_beat[i] <= fill_beat;
-      end
+  for (genvar i = 0; i < QUEUE; i++) begin : g_field
+    logic       field_clk;
+    logic [7:0] slot;
+    logic [2:0] beat;
+
+    kvc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((write_index == 2'(i)) & ~entry_valid[i]),
+      .test_enable (scan_en),
+      .gated_clk   (field_clk)
+    );
+
+    always_ff @(posedge field_clk) begin
+      slot <= fill_slot;
+      beat <= fill_beat;
     end
+
+    assign entry_slot[i] = slot;
+    assign entry_beat[i] = beat;
   end
 
   // copy of the head fields, so that its checks start from registers; a beat
@@ -258,16 +270,38 @@ module kvc_fill_input
     end
 
     // the free record under the write index follows the head until it is charged
-    always_ff @(posedge clk) begin
-      for (int k = 0; k < 4; k++) begin
-        if ((record_write[b] == 2'(k)) & ~record_valid[b][k]) begin
-          record_slot[b][k] <= head_slot[7:2];
-          record_beat[b][k] <= head_beat;
-          record_older[b][k] <= head_older | mark_older;
+    for (genvar k = 0; k < 4; k++) begin : g_record
+      logic       follow;
+      logic       record_clk;
+      logic [5:0] slot;
+      logic [2:0] beat;
+      logic       older;
+
+      assign follow = (record_write[b] == 2'(k)) & ~record_valid[b][k];
+
+      kvc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (follow),
+        .test_enable (scan_en),
+        .gated_clk   (record_clk)
+      );
+
+      always_ff @(posedge record_clk) begin
+        slot <= head_slot[7:2];
+        beat <= head_beat;
+      end
+
+      always_ff @(posedge clk) begin
+        if (follow) begin
+          older <= head_older | mark_older;
         end else if (mark_older) begin
-          record_older[b][k] <= 1'b1;
+          older <= 1'b1;
         end
       end
+
+      assign record_slot[b][k] = slot;
+      assign record_beat[b][k] = beat;
+      assign record_older[b][k] = older;
     end
 
     a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
diff --git a/rtl/kvc_free_map.sv b/rtl/kvc_free_map.sv
--- a/rtl/kvc_free_map.sv
+++ b/rtl/kvc_free_map.sv
@@ -3,6 +3,7 @@ module kvc_free_map
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // allocation of the lowest free slot
   input  logic        alloc_request,
@@ -21,6 +22,7 @@ module kvc_free_map
   // path records, written by the remap
   output logic        record_ready,
   output logic [2:0]  record_tag,
+  input  logic        record_window,
   input  logic        record_write,
   input  logic [7:0]  record_seq,
   input  logic [7:0]  record_base,
@@ -57,6 +59,11 @@ module kvc_free_map
   logic [2:0]                ends_waiting;
   logic                      end_take;
   logic                      alloc_active;
+  logic                      rotate_clk;
+  logic                      count_clk;
+  logic                      sum_clk;
+  logic                      free_count_clk;
+  logic                      alloc_clk;
 
   logic                      mark_q;
   logic                      mark_free_q;
@@ -120,15 +127,33 @@ module kvc_free_map
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int r = 0; r < RECORDS; r++) begin
+  for (genvar r = 0; r < RECORDS; r++) begin : g_record
+    logic        record_clk;
+    logic [7:0]  seq;
+    logic [7:0]  base;
+    logic [63:0] mask;
+    logic [6:0]  count;
+
+    kvc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (record_window & (write_index == 2'(r))),
+      .test_enable (scan_en),
+      .gated_clk   (record_clk)
+    );
+
+    always_ff @(posedge record_clk) begin
       if (record_write & (write_index == 2'(r))) begin
-        record_seqs[r] <= record_seq;
-        record_bases[r] <= record_base;
-        record_masks[r] <= record_freed;
-        record_counts[r] <= record_count;
+        seq <= record_seq;
+        base <= record_base;
+        mask <= record_freed;
+        count <= record_count;
       end
     end
+
+    assign record_seqs[r] = seq;
+    assign record_bases[r] = base;
+    assign record_masks[r] = mask;
+    assign record_counts[r] = count;
   end
 
   // retired paths wait while an allocation is between its search and its
@@ -172,7 +197,14 @@ module kvc_free_map
     return result;
   endfunction
 
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_rotate_gate (
+    .clk         (clk),
+    .enable      (ends_waiting != 3'd0),
+    .test_enable (scan_en),
+    .gated_clk   (rotate_clk)
+  );
+
+  always_ff @(posedge rotate_clk) begin
     if (end_take) begin
       rotated <= rotate_left(end_mask, end_base[5:0]);
       rotate_shift <= end_base[5:0];
@@ -216,18 +248,36 @@ module kvc_free_map
     mark_slot_q <= mark_slot;
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      allocated <= '0;
-    end else begin
-      for (int s = 0; s < 256; s++) begin
-        if (mark_q & (mark_slot_q == 8'(s))) begin
-          allocated[s] <= 1'b1;
-        end else if (clear[s]) begin
-          allocated[s] <= 1'b0;
+  for (genvar g = 0; g < 4; g++) begin : g_word
+    logic        word_enable;
+    logic        word_clk;
+    logic [63:0] word;
+
+    assign word_enable = ~rst_n | (mark_q & (mark_slot_q[7:6] == 2'(g)))
+                       | (rotate_valid & ((rotate_group == 2'(g)) | (next_group == 2'(g))));
+
+    kvc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (word_enable),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (!rst_n) begin
+        word <= '0;
+      end else begin
+        for (int p = 0; p < 64; p++) begin
+          if (mark_q & (mark_slot_q == 8'(g*64 + p))) begin
+            word[p] <= 1'b1;
+          end else if (clear[g*64 + p]) begin
+            word[p] <= 1'b0;
+          end
         end
       end
     end
+
+    assign allocated[g*64 +: 64] = word;
   end
 
   // one read port on the bitmap, shared by marks and slot reports, which
@@ -251,10 +301,25 @@ module kvc_free_map
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (rotate_valid) begin
-      count_bits <= released;
-    end
+  kvc_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (rotate_valid),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    count_bits <= released;
+  end
+
+  kvc_clock_gate u_sum_gate (
+    .clk         (clk),
+    .enable      (count_valid | sum_valid),
+    .test_enable (scan_en),
+    .gated_clk   (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     if (count_valid) begin
       for (int k = 0; k < 8; k++) begin
         byte_counts[k] <= 4'($countones(count_bits[k*8 +: 8]));
@@ -275,7 +340,14 @@ module kvc_free_map
   // free count
   assign mark_takes = mark_free_q;
 
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_free_count_gate (
+    .clk         (clk),
+    .enable      (~rst_n | mark_takes | add_valid),
+    .test_enable (scan_en),
+    .gated_clk   (free_count_clk)
+  );
+
+  always_ff @(posedge free_count_clk) begin
     if (!rst_n) begin
       free_count <= 9'd256;
     end else begin
@@ -322,16 +394,24 @@ module kvc_free_map
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (search_valid) begin
-      alloc_fail <= search_fail;
-      alloc_slot <= search_fail ? 8'd0 : {search_group, search_first};
-    end
+  kvc_clock_gate u_alloc_gate (
+    .clk         (clk),
+    .enable      (search_valid),
+    .test_enable (scan_en),
+    .gated_clk   (alloc_clk)
+  );
+
+  always_ff @(posedge alloc_clk) begin
+    alloc_fail <= search_fail;
+    alloc_slot <= search_fail ? 8'd0 : {search_group, search_first};
   end
 
   a_end_order: assert property (@(posedge clk) disable iff (!rst_n)
     end_valid |-> record_used[end_tag[1:0]] && end_tag[2] == 1'b0);
 
+  a_record_window: assert property (@(posedge clk) disable iff (!rst_n)
+    record_write |-> record_window);
+
   a_record_free: assert property (@(posedge clk) disable iff (!rst_n)
     record_write |-> !record_used[write_index]);
 
diff --git a/rtl/kvc_pkt_decoder.sv b/rtl/kvc_pkt_decoder.sv
--- a/rtl/kvc_pkt_decoder.sv
+++ b/rtl/kvc_pkt_decoder.sv
@@ -3,6 +3,7 @@ module kvc_pkt_decoder
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // packets in
   input  logic        pkt_in_valid,
@@ -51,6 +52,7 @@ module kvc_pkt_decoder
 
   // reports
   output logic        report_push,
+  output logic        report_window,
   output logic        report_long,
   output logic [31:0] report_word0,
   output logic [31:0] report_word1,
@@ -109,6 +111,17 @@ module kvc_pkt_decoder
   logic        capture_draft;
   logic        capture_alloc;
   logic        capture_read;
+  logic        hold_clk;
+  logic        head_enable;
+  logic        head_clk;
+  logic        spare_clk;
+  logic        accept_clk;
+  logic        mask_clk;
+  logic        draft_clk;
+  logic        request_enable;
+  logic        request_clk;
+  logic        report_first;
+  logic        report_clk;
 
   // port side: accepts are tracked here, where their words arrive
   assign transfer = pkt_in_valid & pkt_in_ready;
@@ -162,10 +175,15 @@ module kvc_pkt_decoder
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (first_word) begin
-      hold_base <= first_base;
-    end
+  kvc_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (first_word),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_base <= first_base;
   end
 
   // two-word input buffer with a registered ready
@@ -193,17 +211,36 @@ module kvc_pkt_decoder
     end
   end
 
-  // the spare is empty whenever ready is high, so the data registers load
-  // without the port's valid
-  always_ff @(posedge clk) begin
+  // the head's gate opens in every state that can pop, which keeps the decode
+  // out of its enable; the spare is empty whenever ready is high, so the data
+  // registers load without the port's valid
+  assign head_enable = ~head_valid | (state == IDLE)
+                     | (~head_sop & ((state == ACCEPT_MASK) | (state == ACCEPT_DRAFT) | (state == DROP)));
+
+  kvc_clock_gate u_head_gate (
+    .clk         (clk),
+    .enable      (head_enable),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
     if (head_free) begin
       head_sop <= spare_valid ? spare_sop : pkt_in_sop;
       head_data <= spare_valid ? spare_data : pkt_in_data;
     end
-    if (pkt_in_ready) begin
-      spare_sop <= pkt_in_sop;
-      spare_data <= pkt_in_data;
-    end
+  end
+
+  kvc_clock_gate u_spare_gate (
+    .clk         (clk),
+    .enable      (pkt_in_ready),
+    .test_enable (scan_en),
+    .gated_clk   (spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
+    spare_sop <= pkt_in_sop;
+    spare_data <= pkt_in_data;
   end
 
   // packet decode
@@ -395,20 +432,55 @@ module kvc_pkt_decoder
   assign report_push = report_load;
 
   // fields of the packet in decode
-  always_ff @(posedge clk) begin
-    if (capture_accept) begin
-      accept_seq <= head_data[59:52];
-      accept_base <= head_data[51:44];
-      accept_base_dst <= head_data[43:36];
-      offset_bad <= (offset != 8'd0) & (offset < 8'(WINDOW));
-    end
-    if (capture_mask) begin
-      accept_mask <= head_data;
-    end
-    if (capture_draft) begin
-      accept_draft <= head_data;
-      mask_bad <= |(accept_mask & ~head_data);
-    end
+  kvc_clock_gate u_accept_gate (
+    .clk         (clk),
+    .enable      (capture_accept),
+    .test_enable (scan_en),
+    .gated_clk   (accept_clk)
+  );
+
+  always_ff @(posedge accept_clk) begin
+    accept_seq <= head_data[59:52];
+    accept_base <= head_data[51:44];
+    accept_base_dst <= head_data[43:36];
+    offset_bad <= (offset != 8'd0) & (offset < 8'(WINDOW));
+  end
+
+  kvc_clock_gate u_mask_gate (
+    .clk         (clk),
+    .enable      (capture_mask),
+    .test_enable (scan_en),
+    .gated_clk   (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk) begin
+    accept_mask <= head_data;
+  end
+
+  kvc_clock_gate u_draft_gate (
+    .clk         (clk),
+    .enable      (capture_draft),
+    .test_enable (scan_en),
+    .gated_clk   (draft_clk)
+  );
+
+  always_ff @(posedge draft_clk) begin
+    accept_draft <= head_data;
+    mask_bad <= |(accept_mask & ~head_data);
+  end
+
+  // allocation and slot read fields, without the report and busy terms of their captures
+  assign request_enable = (state == IDLE) & head_valid & head_sop
+                        & ((head_type == PKT_ALLOC) | (head_type == PKT_SLOT_READ));
+
+  kvc_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (request_enable),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
     if (capture_alloc) begin
       alloc_seq <= head_data[59:52];
       alloc_depth <= head_data[51:46];
@@ -417,6 +489,23 @@ module kvc_pkt_decoder
     if (capture_read) begin
       read_slot <= head_data[51:44];
     end
+  end
+
+  // every state that can load a report, from registers only; the report unit
+  // gates its event order with it too
+  assign report_first = head_valid & head_sop
+                      & ((state == IDLE) | (state == ACCEPT_MASK) | (state == ACCEPT_DRAFT));
+  assign report_window = (~report_valid & (report_first | (state == ACCEPT_CHECK)))
+                       | ((state == ALLOC_WAIT) & alloc_done) | (state == SLOT_WAIT);
+
+  kvc_clock_gate u_report_gate (
+    .clk         (clk),
+    .enable      (report_window),
+    .test_enable (scan_en),
+    .gated_clk   (report_clk)
+  );
+
+  always_ff @(posedge report_clk) begin
     if (report_load) begin
       report_long <= report_load_long;
       report_word0 <= report_load_word0;
@@ -424,6 +513,15 @@ module kvc_pkt_decoder
     end
   end
 
+  a_report_window: assert property (@(posedge clk) disable iff (!rst_n)
+    report_load |-> report_window);
+
+  a_head_window: assert property (@(posedge clk) disable iff (!rst_n)
+    head_free |-> head_enable);
+
+  a_request_window: assert property (@(posedge clk) disable iff (!rst_n)
+    (capture_alloc | capture_read) |-> request_enable);
+
   a_report_free: assert property (@(posedge clk) disable iff (!rst_n)
     report_load |-> !report_valid);
 
diff --git a/rtl/kvc_regfile_128x64.sv b/rtl/kvc_regfile_128x64.sv
--- a/rtl/kvc_regfile_128x64.sv
+++ b/rtl/kvc_regfile_128x64.sv
@@ -1,5 +1,6 @@
 module kvc_regfile_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_addr,
   output logic [63:0] read_data,
@@ -8,9 +9,27 @@ module kvc_regfile_128x64 (
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // the macro draws its clock power on every edge, whatever its enables
+  kvc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  kvc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_addr),
diff --git a/rtl/kvc_report.sv b/rtl/kvc_report.sv
--- a/rtl/kvc_report.sv
+++ b/rtl/kvc_report.sv
@@ -3,6 +3,7 @@ module kvc_report
 (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
 
   // packets out
   output logic            pkt_out_valid,
@@ -11,6 +12,7 @@ module kvc_report
   output logic [31:0]     pkt_out_data,
 
   // decoder reports, held until taken
+  input  logic            decode_window,
   input  logic            decode_push,
   input  logic            decode_long,
   input  logic [31:0]     decode_word0,
@@ -86,6 +88,11 @@ module kvc_report
   logic            out_pop;
   logic            head_load;
 
+  logic            token_clk;
+  logic            overrun_clk;
+  logic            parity_clk;
+  logic            out_clk;
+
   // order of report events, several may arrive in one cycle
   assign overrun_take = overrun_valid & (~overrun_pending | (finish & (source == SOURCE_OVERRUN)));
   assign push_count = 2'(free_push) + 2'(overrun_take) + 2'(decode_push);
@@ -104,7 +111,14 @@ module kvc_report
     end
   end
 
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_token_gate (
+    .clk         (clk),
+    .enable      (free_push | overrun_valid | decode_window),
+    .test_enable (scan_en),
+    .gated_clk   (token_clk)
+  );
+
+  always_ff @(posedge token_clk) begin
     if (free_push) begin
       tokens[token_write] <= SOURCE_FREE;
     end
@@ -127,11 +141,16 @@ module kvc_report
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (overrun_take) begin
-      overrun_pending_slot <= overrun_slot;
-      overrun_pending_beat <= overrun_beat;
-    end
+  kvc_clock_gate u_overrun_gate (
+    .clk         (clk),
+    .enable      (overrun_take),
+    .test_enable (scan_en),
+    .gated_clk   (overrun_clk)
+  );
+
+  always_ff @(posedge overrun_clk) begin
+    overrun_pending_slot <= overrun_slot;
+    overrun_pending_beat <= overrun_beat;
   end
 
   // parity errors
@@ -165,7 +184,14 @@ module kvc_report
   end
 
   // the lowest bank wins when several report in one cycle
-  always_ff @(posedge clk) begin
+  kvc_clock_gate u_parity_gate (
+    .clk         (clk),
+    .enable      (|error_q),
+    .test_enable (scan_en),
+    .gated_clk   (parity_clk)
+  );
+
+  always_ff @(posedge parity_clk) begin
     if (parity_take) begin
       for (int b = 3; b >= 0; b--) begin
         if (error_q[b]) begin
@@ -254,13 +280,18 @@ module kvc_report
     end
   end
 
-  always_ff @(posedge clk) begin
+  // output words, clocked while a report is framed or the spare is full; with
+  // the spare empty an open gate means emit, so the head takes the word
+  kvc_clock_gate u_out_gate (
+    .clk         (clk),
+    .enable      (active | spare_valid),
+    .test_enable (scan_en),
+    .gated_clk   (out_clk)
+  );
+
+  always_ff @(posedge out_clk) begin
     if (head_load) begin
-      if (spare_valid) begin
-        pkt_out_data <= spare_data;
-      end else if (emit) begin
-        pkt_out_data <= word;
-      end
+      pkt_out_data <= spare_valid ? spare_data : word;
     end
     if (emit) begin
       spare_sop <= word_index == 2'd0;
@@ -271,6 +302,9 @@ module kvc_report
   a_token_overflow: assert property (@(posedge clk) disable iff (!rst_n)
     (token_count + 4'(push_count)) <= 4'd8);
 
+  a_decode_window: assert property (@(posedge clk) disable iff (!rst_n)
+    decode_push |-> decode_window);
+
   a_decode_held: assert property (@(posedge clk) disable iff (!rst_n)
     !(decode_push && decode_taken));
 
diff --git a/rtl/kvc_slot_map.sv b/rtl/kvc_slot_map.sv
--- a/rtl/kvc_slot_map.sv
+++ b/rtl/kvc_slot_map.sv
@@ -1,6 +1,7 @@
 module kvc_slot_map (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // destination entries from the remap
   input  logic        remap_write,
@@ -29,12 +30,13 @@ module kvc_slot_map (
   assign wdata = remap_write ? remap_entry : decode_entry;
 
   kvc_sram_256x32 u_sram (
-    .clk   (clk),
-    .ce    (ce),
-    .we    (we),
-    .addr  (addr),
-    .wdata (wdata),
-    .rdata (read_entry)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (ce),
+    .we          (we),
+    .addr        (addr),
+    .wdata       (wdata),
+    .rdata       (read_entry)
   );
 
   a_one_user: assert property (@(posedge clk) disable iff (!rst_n)
diff --git a/rtl/kvc_sram_256x256.sv b/rtl/kvc_sram_256x256.sv
--- a/rtl/kvc_sram_256x256.sv
+++ b/rtl/kvc_sram_256x256.sv
@@ -1,5 +1,7 @@
 module kvc_sram_256x256 (
   input  logic         clk,
+  input  logic         clock_enable,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -7,8 +9,18 @@ module kvc_sram_256x256 (
   output logic [255:0] rdata
 );
 
+  logic macro_clk;
+
+  // clock_enable must cover ce; the macros draw their clock power on every edge, whatever ce is
+  kvc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_low (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -17,7 +29,7 @@ module kvc_sram_256x256 (
   );
 
   fakeram_256x128 u_high (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff --git a/rtl/kvc_sram_256x32.sv b/rtl/kvc_sram_256x32.sv
--- a/rtl/kvc_sram_256x32.sv
+++ b/rtl/kvc_sram_256x32.sv
@@ -1,5 +1,6 @@
 module kvc_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,12 +8,22 @@ module kvc_sram_256x32 (
   output logic [31:0] rdata
 );
 
+  logic macro_clk;
+
+  // the macro draws its clock power on every edge, whatever ce is
+  kvc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
diff --git a/rtl/kvc_top.sv b/rtl/kvc_top.sv
--- a/rtl/kvc_top.sv
+++ b/rtl/kvc_top.sv
@@ -156,6 +156,7 @@ module kvc_top
   logic                 free_busy;
   logic                 record_ready;
   logic [2:0]           record_tag;
+  logic                 record_window;
   logic                 record_write;
   logic [63:0]          record_freed;
   logic [6:0]           record_count;
@@ -179,6 +180,7 @@ module kvc_top
   logic [31:0]          config_read_data;
   logic                 config_known;
   logic                 report_push;
+  logic                 report_window;
   logic                 report_long;
   logic [31:0]          report_word0;
   logic [31:0]          report_word1;
@@ -272,6 +274,7 @@ module kvc_top
   kvc_pkt_decoder u_decoder (
     .clk              (clk),
     .rst_n            (unit_rst_n[RST_DECODE]),
+    .scan_en          (scan_en),
     .pkt_in_valid     (pkt_in_valid),
     .pkt_in_ready     (pkt_in_ready),
     .pkt_in_sop       (pkt_in_sop),
@@ -306,6 +309,7 @@ module kvc_top
     .config_read_data (config_read_data),
     .config_known     (config_known),
     .report_push      (report_push),
+    .report_window    (report_window),
     .report_long      (report_long),
     .report_word0     (report_word0),
     .report_word1     (report_word1),
@@ -316,6 +320,7 @@ module kvc_top
   kvc_accept_remap u_remap (
     .clk           (clk),
     .rst_n         (unit_rst_n[RST_REMAP]),
+    .scan_en       (scan_en),
     .start         (accept_start),
     .seq           (accept_seq),
     .base          (accept_base),
@@ -327,6 +332,7 @@ module kvc_top
     .older_pending (older_pending),
     .record_ready  (record_ready),
     .record_tag    (record_tag),
+    .record_window (record_window),
     .record_write  (record_write),
     .record_freed  (record_freed),
     .record_count  (record_count),
@@ -344,6 +350,7 @@ module kvc_top
   kvc_desc_queue u_desc_queue (
     .clk       (clk),
     .rst_n     (unit_rst_n[RST_QUEUE]),
+    .scan_en   (scan_en),
     .in_valid  (desc_valid),
     .in_ready  (desc_ready),
     .in_data   (desc_data),
@@ -355,12 +362,15 @@ module kvc_top
 
   kvc_dest_map u_dest_map (
     .clk         (clk),
-    .rst_n       (unit_rst_n[RST_MAP]),
-    .set_valid   (map_set_valid),
-    .set_slot    (map_set_slot),
-    .clear_valid (map_clr_valid),
-    .clear_slot  (map_clr_slot),
-    .pending     (pending)
+    .rst_n        (unit_rst_n[RST_MAP]),
+    .scan_en      (scan_en),
+    .set_window   (remap_busy),
+    .set_valid    (map_set_valid),
+    .set_slot     (map_set_slot),
+    .clear_window (q_valid),
+    .clear_valid  (map_clr_valid),
+    .clear_slot   (map_clr_slot),
+    .pending      (pending)
   );
 
   // moves
@@ -457,6 +467,7 @@ module kvc_top
   kvc_free_map u_free_map (
     .clk           (clk),
     .rst_n         (unit_rst_n[RST_FREE]),
+    .scan_en       (scan_en),
     .alloc_request (alloc_request),
     .alloc_done    (alloc_done),
     .alloc_slot    (alloc_slot),
@@ -467,6 +478,7 @@ module kvc_top
     .query_free    (query_free),
     .record_ready  (record_ready),
     .record_tag    (record_tag),
+    .record_window (record_window),
     .record_write  (record_write),
     .record_seq    (accept_seq),
     .record_base   (accept_base),
@@ -487,6 +499,7 @@ module kvc_top
   kvc_slot_map u_slot_map (
     .clk          (clk),
     .rst_n        (unit_rst_n[RST_REPORT]),
+    .scan_en      (scan_en),
     .remap_write  (remap_mark_valid),
     .remap_slot   (remap_mark_slot),
     .remap_entry  (remap_mark_entry),
@@ -517,10 +530,12 @@ module kvc_top
   kvc_report u_report (
     .clk                  (clk),
     .rst_n                (unit_rst_n[RST_REPORT]),
+    .scan_en              (scan_en),
     .pkt_out_valid        (pkt_out_valid),
     .pkt_out_ready        (pkt_out_ready),
     .pkt_out_sop          (pkt_out_sop),
     .pkt_out_data         (pkt_out_data),
+    .decode_window        (report_window),
     .decode_push          (report_push),
     .decode_long          (report_long),
     .decode_word0         (report_word0),
