diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk
+++ b/model/model.mk
@@ -5,7 +5,7 @@
 MODEL_CC := cc -O2 -mcx16
 MODEL_RUMUR := rumur --deadlock-detection stuck
 MODEL_FAULTS := slots-1 slots-2 slots-3 slots-4 slots-5 slots-6 slots-7 \
-  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6
+  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6 pipeline-7
 
 .PHONY: model model-faults
 
diff -ruN a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -28,8 +28,9 @@
 word and its map bits, and two accepts that name one destination. The
 pipeline model also reaches the in-place shift by one with three moves
 where the first is refused and the second is refused again on its re-read,
-a cancel passed down that chain, and a read held behind a stalled return
-while an accept moves into its slot.
+a cancel passed down that chain, a read held behind a stalled return while
+an accept moves into its slot, and an aged move read that takes the port
+from the lane's read.
 
 Message model
 -------------
@@ -67,8 +68,9 @@
 2 reads and 2 refusals by reads of slots outside the model, in any bank.
 
 Each cycle issues one maximal set of beats (every choice is explored), runs
-the beats along edges 0 to 7, refuses a move read at edge 2 when the lane's
-read takes the port, re-issues a refused beat at edge 4, applies rule 3,
+the beats along edges 0 to 7, refuses a first issue at edge 2 when the
+lane's read takes the port, re-issues a refused beat at edge 4, lets the
+re-issue (aged) take the port ahead of the lane's read, applies rule 3,
 writes at edge 7, moves fills through the write bus and the fill buffer,
 and runs the hazard stage against the table, the destination-pending map,
 the pending fill entries and the accept in decode. The three words of an
@@ -77,7 +79,8 @@
 written and loaded one per cycle, so the first move write comes 13 cycles
 after the first word.
 
-Left out are the other accept shapes, 8 beats, the beat age, the other
+Left out are the other accept shapes, 8 beats, the beat age itself (a
+count of re-issues stands for it), the other
 three lanes (their reads appear only as refusals), the return slice (the
 skid count stands for it), the four-cycle fill credit loop (a bank credit
 returns when its fill is written), pauses between packet words, allocation,
@@ -111,9 +114,13 @@
        move reads a beat that an older move has not written, or writes a
        beat that an older move has not read and written.
    * - timing
-     - A cancel reaches a beat no later than edge 4, and a read reads the
-       SRAM within ``2 * SKID_DEPTH + 2`` cycles of leaving the hazard
-       stage.
+     - A cancel reaches a beat no later than edge 4 and never a re-issue. A
+       move read meets no move write of its sub-bank and reads its beat
+       within 8 cycles of the beat's latest first issue (2 + 4n at the n-th
+       re-issue). The head of the request buffer waits at most 5 cycles,
+       and a read that finds n reads ahead of it in the buffer waits at
+       most 4n + 5 cycles, so it is granted within 4n + 6 cycles of its
+       arrival.
    * - deadlock
      - In ``slots.m`` every rule but the idle one spends a budget or
        advances a message, and a cancel needs a refusal, so the state graph
@@ -156,6 +163,10 @@
   complete permutation is explored when one exists, otherwise every maximal
   matching.
 * A retired entry leaves a hole in the ring until the head passes it.
+* A refusal by a read outside the model in the lane's bank is a grant to a
+  read of the lane ahead of the modelled ones. It counts as one read more
+  ahead of every modelled read in the buffer, and the head's wait starts
+  again.
 * Waiting for a skid credit does not count as being held, so the outcome
   rule for reads that transfer before an accept's first word is applied to
   such reads as well.
@@ -177,9 +188,9 @@
      - 58 s
      - no error, all hard cases reached
    * - ``pipeline.m``
-     - 6,475,708
-     - 12,988,162
-     - 128 s
+     - 5,517,152
+     - 10,975,256
+     - 97 s
      - no error, all hard cases reached
 
 Each run needs about 10 s more to generate and compile the verifier.
@@ -196,11 +207,11 @@
      - 38,304,092
      - 717 s
    * - ``pipeline.m`` with 3 refusals
-     - 14,480,382
-     - 327 s
-   * - ``pipeline.m`` with a move table of 4 entries
-     - 6,763,122
+     - 9,475,384
      - 175 s
+   * - ``pipeline.m`` with a move table of 4 entries
+     - 5,777,430
+     - 134 s
 
 .. list-table:: Broken variants
    :header-rows: 1
@@ -230,7 +241,7 @@
    * - slots 7, window holds older fills
      - deadlock
      - 4
-   * - pipeline 1, no rule 3
+   * - pipeline 1, no rule 3 and no age limit
      - move writes a beat before an older move has read it
      - 15
    * - pipeline 2, map bit cleared at the descriptor write
@@ -248,6 +259,9 @@
    * - pipeline 6, window holds older fills
      - no deadlock (watchdog)
      - 24
+   * - pipeline 7, no age limit
+     - move read waits longer than its bound
+     - 16
 
 Findings
 --------
@@ -272,11 +286,25 @@
 successor holds beat ``k`` when the refusal arrives is true in the cycle of
 the refusal only.
 
+With the age limit a re-issue is never refused, so a refused beat is read
+at edge 6 of its first issue, while a successor issued two or more cycles
+later writes at its edge 7, no earlier than edge 9 of the first issue.
+Without rule 3 the pipeline model then meets every property and misses only
+the two cancel covers, so variant 1 also leaves out the limit. Rule 3 stays
+in the specification, and its cancels still cost a chain of moves time.
+
+In pipeline variant 7 beat 1 of move 1 to 0 is refused at its first issue
+and again at its re-issue by reads outside the model, and is read 10 cycles
+after its first issue. The model's lane reaches a head wait of 2 cycles, two aged
+re-reads of one move in consecutive cycles, because the lane's bank holds a
+single slot of 2 beats. The bounds of 5 cycles for the head and 4n + 5 for
+a read behind n others are therefore checked but not reached.
+
 The outcome rule for a read that transfers before an accept's first word
 and is not held (it returns the beat as before the accept's moves) needs
 every accept
-to take longer than ``2 * SKID_DEPTH + 2`` cycles from its first word to its
-first move write, that is 18 cycles at a skid depth of 8 and 26 at 12. The
+to take longer than ``4 * SKID_DEPTH + 2`` cycles from its first word to its
+first move write, that is 34 cycles at a skid depth of 8 and 50 at 12. The
 specification states no such bound, and the pipeline model's path takes
-13 cycles. At the model's skid depth of 2 the bound is 6, so the case is
+13 cycles. At the model's skid depth of 2 the bound is 10, so the case is
 never reached and this rule is checked only where it holds trivially.
diff -ruN a/model/murphi/pipeline.m b/model/murphi/pipeline.m
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -18,10 +18,17 @@
   SKID_DEPTH: 2;
   NO_MATCH: 1 << TABLE_DEPTH;
 
-  -- broken variants: 1 no rule 3, 2 map bit cleared at the descriptor
-  -- write, 3 fill head held by map bit and table only, 4 rule 3 without the
-  -- chain, 5 rule 3 closed over the chain in the cycle of the refusal,
-  -- 6 window holds older fills
+  -- bounds of the age limit: a move's read from its latest first issue, the
+  -- wait of the request buffer's head, and a read's wait for each read ahead
+  MOVE_WAIT: 8;
+  HEAD_WAIT: 5;
+  READ_WAIT_AHEAD: 4;
+  SLACK_MAX: READ_WAIT_AHEAD * (SKID_DEPTH - 1 + REFUSALS) + HEAD_WAIT;
+
+  -- broken variants: 1 no rule 3 and no age limit, 2 map bit cleared at the
+  -- descriptor write, 3 fill head held by map bit and table only, 4 rule 3
+  -- without the chain, 5 rule 3 closed over the chain in the cycle of the
+  -- refusal, 6 window holds older fills, 7 no age limit
   FAULT: 0;
 
 type
@@ -36,7 +43,7 @@
   token_t: 0..SLOTS*BEATS+FILLS-1;
   ver_t: 0..ACCEPTS+FILLS;
   edge_t: 0..7;
-  age_t: 0..2*SKID_DEPTH+3;
+  slack_t: 0..SLACK_MAX;
   quiet_t: 0..3;
   tidx_t: 0..TABLE_DEPTH-1;
   tlen_t: 0..TABLE_DEPTH;
@@ -83,6 +90,7 @@
     data: token_t;
     pulse: boolean;
     recancelled: boolean;
+    reissues: 0..2;
   end;
 
   entry_t: record
@@ -120,7 +128,7 @@
     limit: ver_t;
     early: boolean;
     held: boolean;
-    age: age_t;
+    slack: slack_t;
   end;
 
 var
@@ -158,6 +166,7 @@
   fill_buffer_len: array [bank_t] of fblen_t;
   requests: array [skidx_t] of read_t;
   requests_len: sklen_t;
+  head_wait: 0..HEAD_WAIT;
   returns_len: sklen_t;
   sram: array [slot_t] of array [beat_t] of cell_t;
 
@@ -461,12 +470,19 @@
   end;
 end;
 
-function move_read_bank_busy(b: bank_t): boolean;
+-- a re-issue carries age 4 or more and takes the read port
+function aged(i: tidx_t; k: beat_t): boolean;
+begin
+  return FAULT != 1 & FAULT != 7 & table[i].beat[k].reissues > 0;
+end;
+
+-- a move read of bank b in this cycle, aged or new
+function move_read_in(b: bank_t; want_aged: boolean): boolean;
 begin
   for i: tidx_t do
     for k: beat_t do
       if is_move(i) & table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 1
-         & bank_of(table[i].mv.src) = b & !cancelled_now(i, k) then
+         & bank_of(table[i].mv.src) = b & !cancelled_now(i, k) & aged(i, k) = want_aged then
         return true;
       end;
     end;
@@ -474,11 +490,11 @@
   return false;
 end;
 
--- the lane's head request takes the read port unless a move write uses its
--- sub-bank
+-- the lane's head request takes the read port unless an aged move read takes
+-- it or a move write uses its sub-bank
 function lane_granted(): boolean;
 begin
-  if requests_len = 0 then
+  if requests_len = 0 | move_read_in(LANE, true) then
     return false;
   end;
   for i: tidx_t do
@@ -535,6 +551,7 @@
   undefine r.edge;
   undefine r.refused;
   undefine r.data;
+  undefine r.reissues;
 end;
 
 procedure compact_head();
@@ -578,7 +595,7 @@
       slice.early := !(dec.phase = D_WORD1 | dec.phase = D_WORD2);
       slice.held := false;
     end;
-    undefine slice.age;
+    undefine slice.slack;
     slice_full := true;
     reads := reads + 1;
   end;
@@ -671,7 +688,7 @@
   rule "clock"
     (busy() | accepts < ACCEPTS | fills < FILLS | reads < READS | returns_len > 0)
     & choices[c] != NO_MATCH
-    & (refuse < BANKS -> (refusals < REFUSALS & move_read_bank_busy(refuse) & !(refuse = LANE & lane_granted())))
+    & (refuse < BANKS -> (refusals < REFUSALS & move_read_in(refuse, false) & !(refuse = LANE & lane_granted())))
   ==>
   var k: beat_t;
       m: match_t;
@@ -731,8 +748,7 @@
         end;
       end;
     end;
-    att_grant := requests_len > 0
-               & !(write_now[LANE] & write_beat[LANE] = requests[0].beat);
+    att_grant := lane_granted();
     if att_grant then
       read_now[LANE] := true;
       read_beat[LANE] := requests[0].beat;
@@ -762,6 +778,7 @@
           if table[i].beat[j].st = INFLIGHT then
             progress := true;
             if cancel[i][j] then
+              assert table[i].beat[j].reissues = 0 "cancel reaches a re-issued beat";
               cover "cancel passed down a chain"
                 exists x: tidx_t do x < i & is_move(x) & table[x].beat[j].pulse & table[x].mv.src = table[i].mv.dst end;
               next_table[i].beat[j].st := WAITING;
@@ -783,6 +800,10 @@
                       refusals := refusals + 1;
                     end;
                   else
+                    assert !(write_now[b] & write_beat[b] = j) "move read meets a move write of its sub-bank";
+                    assert 2 + 4 * table[i].beat[j].reissues <= MOVE_WAIT "move read waits longer than its bound";
+                    cover "aged move read takes the port from the lane's read"
+                      b = LANE & aged(i, j) & requests_len > 0;
                     assert !read_now[b] "two reads in one bank";
                     read_now[b] := true;
                     read_beat[b] := j;
@@ -796,6 +817,9 @@
                     next_table[i].beat[j].edge := 0;
                     next_table[i].beat[j].refused := false;
                     undefine next_table[i].beat[j].data;
+                    if table[i].beat[j].reissues < 2 then
+                      next_table[i].beat[j].reissues := table[i].beat[j].reissues + 1;
+                    end;
                   else
                     next_table[i].beat[j].edge := 4;
                   end;
@@ -826,6 +850,7 @@
           next_table[i].beat[k].st := INFLIGHT;
           next_table[i].beat[k].edge := 0;
           next_table[i].beat[k].refused := false;
+          next_table[i].beat[k].reissues := 0;
         end;
         if forall j: beat_t do next_table[i].beat[j].st = WRITTEN end then
           next_table[i].live := false;
@@ -863,7 +888,6 @@
       progress := true;
       r := requests[0];
       if r.checked then
-        assert r.age <= 2 * SKID_DEPTH + 2 "read waits longer than its bound";
         assert sram[r.slot][r.beat].ver >= r.lower "read returns content older than its request";
         assert r.held | isundefined(r.limit) | sram[r.slot][r.beat].ver < r.limit
           "read that passed before an accept returns that accept's data";
@@ -877,13 +901,24 @@
       undefine requests[requests_len];
       returns_len := returns_len + 1;
     end;
+
+    -- a refusal in the lane's bank stands for a read of the lane ahead of the
+    -- modelled ones
     for i: skidx_t do
       if i < requests_len & requests[i].checked then
-        if requests[i].age < 2 * SKID_DEPTH + 3 then
-          requests[i].age := requests[i].age + 1;
+        if refuse = LANE then
+          requests[i].slack := requests[i].slack + READ_WAIT_AHEAD;
         end;
+        assert requests[i].slack > 0 "read waits longer than its bound";
+        requests[i].slack := requests[i].slack - 1;
       end;
     end;
+    if att_grant | refuse = LANE | requests_len = 0 then
+      head_wait := 0;
+    else
+      assert head_wait < HEAD_WAIT "head of the request buffer waits longer than its bound";
+      head_wait := head_wait + 1;
+    end;
 
     -- decoder and remap
     switch dec.phase
@@ -1050,7 +1085,7 @@
       progress := true;
       requests[requests_len] := slice;
       if slice.checked then
-        requests[requests_len].age := 0;
+        requests[requests_len].slack := READ_WAIT_AHEAD * requests_len + HEAD_WAIT;
       end;
       requests_len := requests_len + 1;
       undefine slice;
@@ -1116,6 +1151,7 @@
   slice_full := false;
   undefine requests;
   requests_len := 0;
+  head_wait := 0;
   returns_len := 0;
   compute_choices();
 end;
