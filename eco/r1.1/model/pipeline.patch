diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk
+++ b/model/model.mk
@@ -5,7 +5,7 @@
 MODEL_CC := cc -O2 -mcx16
 MODEL_RUMUR := rumur --deadlock-detection stuck
 MODEL_FAULTS := slots-1 slots-2 slots-3 slots-4 slots-5 slots-6 slots-7 \
-  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6 pipeline-7
+  pipeline-1 pipeline-2 pipeline-3 pipeline-4 pipeline-5 pipeline-6 pipeline-7 pipeline-8
 
 .PHONY: model model-faults
 
diff -ruN a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -308,3 +308,223 @@
 specification states no such bound, and the pipeline model's path takes
 13 cycles. At the model's skid depth of 2 the bound is 10, so the case is
 never reached and this rule is checked only where it holds trivially.
+
+Release 1.1
+-----------
+
+For release 1.1 ``pipeline.m`` follows the top without cancels and the bank
+with the fill wait limit. Rule 3 and its chain are gone. A refused first
+issue comes back at edge 4 with age 4 and is always granted, because an aged
+move read ranks above every attention read. The top learns of a re-issue a
+cycle before it leaves and chooses no new beat for that cycle, in any bank.
+No chosen beat is therefore dropped, and the next choice of the same parity
+counts exactly the beats that left. The fill head counts the cycles that it
+has waited. Once it has waited 3 cycles it holds every attention read of its
+bank, of either sub-bank, and is written in that cycle, unless a move write
+or a move read of its own sub-bank (new or aged) takes the cycle. A move
+read of the other sub-bank is granted beside it, and a move read is refused
+only by an attention read.
+
+The scale differs from release 1.0 as follows.
+
+* A slot has 3 beats. Beats 0 and 2 are in sub-bank 0 and beat 1 in
+  sub-bank 1, so a move has two beats of one parity. Beat 2 may leave one
+  turn late when beat 0 of its move is refused in that cycle. It then stands
+  for beat 4 of a slot of eight beats, which falls in the cycle of beat 0's
+  re-issue and leaves two cycles later.
+* One read outside the model may refuse a new move read, in any bank (two
+  in release 1.0). Reads outside the model also hold a fill head, with no
+  budget, in a cycle in which its bank has no move read, no move write, no
+  read of the lane and no urgent head. They stand for a lane that reads the
+  fill's sub-bank in every cycle.
+* A fill names beat 0 only. Beat 1 meets the same cases a cycle apart.
+
+The properties are those listed above, with these additions and changes.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - property
+     - check
+   * - move wait
+     - Every move beat is read within 8 cycles of its first issue. The count
+       starts the first time the top sends the beat and is kept in the state
+       until the beat is written.
+   * - re-issue
+     - The bank never refuses a re-issue, and no new beat leaves in a cycle
+       in which a re-issue leaves.
+   * - withdrawal
+     - No beat command that has left the top goes back to waiting.
+   * - fill head
+     - The fill head waits at most 4 cycles, and 2 more for each move write
+       into its bank while it waits. An urgent head that meets no move
+       write and no move read of its sub-bank is written.
+   * - request buffer
+     - The head waits at most 7 cycles, and a read that finds n reads ahead
+       of it at most 8n + 7 cycles, so it is granted within 8n + 8 cycles of
+       its arrival. These are the bounds of the bank model in
+       ``model/kvc_model.py``.
+
+The model reaches a new beat held back for the cycle of a re-issue, an
+urgent fill head that is written, also while it holds the lane's read, and
+an aged move read that takes the port from the lane's read. Left out are
+slots of eight beats and the scheduler's pipeline as such. The model
+chooses from the table of the cycle before, so rule 1 sees a retired entry
+earlier than the top does. The top's remaining cancels, of a beat chosen on
+a view that missed an earlier cancel or a drop, are left out, because the
+model has neither. The aged flag of the bank's command register is taken
+from the beat's count of re-issues. Fills of beats 1 and 2 and more than one
+fill are left out. Every source slot of the model's accepts is freed or is
+a destination, and a fill of a destination waits until its move has written
+the beat, so an urgent fill head never meets a move read of its bank. Its
+yield to a move read of its sub-bank is checked only by the bank model.
+
+Runs outside ``make model`` with tighter bounds show what the model
+reaches. Every move beat is read at most 6 cycles after its first issue,
+the design's figure. The fill head waits at most 3 cycles, and 2 more for
+each move write. The head of the request buffer waits up to 2 cycles, and a
+read behind n others at most 2n + 2 cycles, so the bounds of the request
+buffer are checked but not reached.
+
+.. list-table:: Release 1.1 runs
+   :header-rows: 1
+
+   * - model
+     - states
+     - rules fired
+     - time (4 threads)
+     - result
+   * - ``slots.m``
+     - 4,535,868
+     - 15,887,825
+     - 51 s
+     - no error, all hard cases reached
+   * - ``pipeline.m``
+     - 3,584,826
+     - 7,772,742
+     - 81 s
+     - no error, all hard cases reached
+
+The times were taken while other jobs held the load average between 12
+and 21 on 15 cores. Each verifier takes about 12 s more to generate and
+compile. ``make model-faults`` takes about 10 minutes, and its longest run,
+pipeline variant 6, takes 144 s.
+
+.. list-table:: Release 1.1 broken variants (one thread)
+   :header-rows: 1
+   :widths: 30 40 10 12 8
+
+   * - variant
+     - first error
+     - trace (rules)
+     - states
+     - time
+   * - pipeline 1, a re-issue may be refused
+     - move beat read more than 8 cycles after its first issue
+     - 17
+     - 334,708
+     - 23 s
+   * - pipeline 2, map bit cleared at the descriptor write
+     - one write in flight per beat (invariant)
+     - 8
+     - 18,130
+     - 1 s
+   * - pipeline 3, fill held by map bit and table only
+     - one write in flight per beat (invariant)
+     - 8
+     - 18,514
+     - 1 s
+   * - pipeline 4, a new beat chosen for the cycle of a re-issue is
+       dropped and counted as issued
+     - move writes a beat before an older move has read and written it
+     - 23
+     - 1,129,482
+     - 92 s
+   * - pipeline 5, release 1.0's cancels
+     - beat command withdrawn after it has left
+     - 10
+     - 29,755
+     - 1 s
+   * - pipeline 6, window holds older fills
+     - no deadlock (watchdog)
+     - 26
+     - 1,646,921
+     - 144 s
+   * - pipeline 7, release 1.0's cancels, withdrawal allowed
+     - move beat read more than 8 cycles after its first issue
+     - 21
+     - 817,582
+     - 75 s
+   * - pipeline 8, no fill wait limit
+     - fill head waits longer than its bound
+     - 7
+     - 10,728
+     - 1 s
+
+Cycles below are counted from the start of the run, and a beat is read in
+the cycle in which the macro samples its read. In variant 1 (the single
+move 2 to 0) beat 1 first leaves in cycle 5 and is refused in cycle 7 by
+the lane's read of slot 2 beat 0. Its re-issue leaves in cycle 9 and is
+refused in cycle 11 by a read outside the model, and the second re-issue
+would be read in cycle 15, 10 cycles after the first issue.
+
+In variant 4 (the shift by one) a read outside the model refuses beat 0 of
+move 2 to 1 in cycle 10, and beat 2 of that move does not leave in that
+cycle, so it stands for beat 4 of a slot of eight beats. It is chosen for
+cycle 12, the cycle of beat 0's re-issue, and dropped. The next choice of
+parity 0 counts it as issued and lets beat 2 of move 3 to 2 leave in cycle
+14. Beat 2 of move 2 to 1 leaves in cycle 16, is refused in cycle 18 by the
+lane's read of slot 2 beat 1 and would be read in cycle 22, but move 3 to 2
+writes slot 2 beat 2 in cycle 21. The content of slot 2 beat 2 is lost,
+and slot 1 beat 2 would receive that of slot 3.
+
+In variant 5 (the shift by one) a read outside the model refuses beat 1 of
+move 1 to 0 in cycle 7. When the refusal reaches the top in cycle 9, rule 3
+cancels beat 1 of move 2 to 1, which left in cycle 7. Variant 7 allows that
+withdrawal. Its trace takes the in-place pair (moves 1 to 0 and 2 to 1)
+through the same refusal and cancel in cycles 7 and 9. The cancelled beat
+leaves again in cycle 13, 6 cycles after its first issue, is refused in
+cycle 15 by the lane's read of slot 2 beat 0 and would be read in cycle 19,
+12 cycles after its first issue.
+
+In variant 8 a fill of slot 0 beat 0 enters the fill buffer of bank 0 in
+cycle 1. Reads outside the model of sub-bank 0 take the port from cycle 2
+on, and in cycle 6 the head waits for the fifth cycle. With the limit it is
+urgent in cycle 5 and written then.
+
+In variants 2 and 3 a fill of slot 0 beat 0 arrives after the last word of
+the shift by one and before its map bits, and enters the fill buffer of
+bank 0 in cycle 4 (variant 2, when the descriptor write clears the map bit)
+or in cycle 3 (variant 3). Reads outside the model hold it there, and beat 0
+of move 1 to 0 leaves in cycle 6 with the fill still unwritten. In variant
+6 the same fill waits in the fill queue behind move 1 to 0. A second accept
+(the move 2 to 0) reaches its remap in cycle 8, so the fill is older than
+it and waits for its map bits, while the remap waits for the fill.
+
+Findings of release 1.1
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The bank model finds the worst waits of one bank by exhaustive search over
+its inputs. The head of the request buffer is held by the move writes of its
+sub-bank, which fall in every other cycle, and in the cycles between them by
+an aged move read or an urgent fill head. Two urgent fill heads fit into its
+wait, so the head waits up to 7 cycles, where it waited up to 5 in release
+1.0. A read that finds n reads ahead waits up to 8n + 7 cycles (release 1.0:
+5, 7, 13 and 15 cycles for n = 0 to 3, within 4n + 5). The read bounds of
+the interface specification (Attention reads) rest on the release 1.0
+figures. If an urgent fill head refused a new move read of its sub-bank, the
+aged re-read would take the port again four cycles later, ahead of the
+attention read, and the head would wait up to 9 cycles.
+
+The fill head waits at most 4 cycles with no move write into its bank. Each
+move write can hold it for two cycles, not one, because a move read of its
+sub-bank can take a cycle between two move writes and the head yields to
+both. With one cycle for each move write the bank model finds no bound, and
+with two it finds 4 cycles.
+
+The outcome rule for reads that transfer before an accept's first word now
+needs every accept to take longer than ``8 * SKID_DEPTH`` cycles from its
+first word to its first move write, 64 cycles at a skid depth of 8. At the
+model's skid depth of 2 the bound is 16 and the model's path takes 13, so
+the case is still not reached.
diff -ruN a/model/murphi/pipeline.m b/model/murphi/pipeline.m
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -1,14 +1,14 @@
 const
   SLOTS: 4;
   BANKS: 4;
-  BEATS: 2;
+  BEATS: 3;
   WINDOW: 3;
   LANE: 2;
   ACCEPTS: 2;
   FILLS: 1;
   READS: 2;
-  -- refusals by reads of slots outside the model, in any bank
-  REFUSALS: 2;
+  -- reads of slots outside the model that refuse a move read, in any bank
+  OUTSIDE_READS: 1;
   TABLE_DEPTH: 3;
   QUEUE_DEPTH: 2;
   PATH_RECORDS: 2;
@@ -18,18 +18,26 @@
   SKID_DEPTH: 2;
   NO_MATCH: 1 << TABLE_DEPTH;
 
-  -- bounds of the age limit: a move's read from its latest first issue, the
-  -- wait of the request buffer's head, and a read's wait for each read ahead
+  -- bounds: a move beat's read from its first issue, the fill head's wait
+  -- and what each move write into its bank adds to it, the wait of the
+  -- request buffer's head and a read's wait for each read ahead
   MOVE_WAIT: 8;
-  HEAD_WAIT: 5;
-  READ_WAIT_AHEAD: 4;
-  SLACK_MAX: READ_WAIT_AHEAD * (SKID_DEPTH - 1 + REFUSALS) + HEAD_WAIT;
-
-  -- broken variants: 1 no rule 3 and no age limit, 2 map bit cleared at the
-  -- descriptor write, 3 fill head held by map bit and table only, 4 rule 3
-  -- without the chain, 5 rule 3 closed over the chain in the cycle of the
-  -- refusal, 6 window holds older fills, 7 no age limit
+  FILL_LIMIT: 3;
+  FILL_WAIT: 4;
+  FILL_WAIT_WRITE: 2;
+  HEAD_WAIT: 7;
+  READ_WAIT_AHEAD: 8;
+  SLACK_MAX: READ_WAIT_AHEAD * (SKID_DEPTH - 1 + OUTSIDE_READS) + HEAD_WAIT;
+  FILL_SLACK_MAX: FILL_WAIT + FILL_WAIT_WRITE * BEATS * ACCEPTS;
+
+  -- broken variants: 1 the bank may refuse a re-issue, 2 map bit cleared at
+  -- the descriptor write, 3 fill head held by map bit and table only, 4 new
+  -- beats chosen for the cycle of a re-issue, dropped when they meet it and
+  -- counted as issued, 5 release 1.0's cancels (rule 3 and its chain), 6
+  -- window holds older fills, 7 as 5 with withdrawn commands allowed, 8 no
+  -- fill wait limit
   FAULT: 0;
+  CANCELS: FAULT = 5 | FAULT = 7;
 
 type
   slot_t: 0..SLOTS-1;
@@ -43,6 +51,7 @@
   token_t: 0..SLOTS*BEATS+FILLS-1;
   ver_t: 0..ACCEPTS+FILLS;
   edge_t: 0..7;
+  since_t: 0..MOVE_WAIT+1;
   slack_t: 0..SLACK_MAX;
   quiet_t: 0..3;
   tidx_t: 0..TABLE_DEPTH-1;
@@ -88,9 +97,11 @@
     edge: edge_t;
     refused: boolean;
     data: token_t;
-    pulse: boolean;
-    recancelled: boolean;
     reissues: 0..2;
+    since: since_t;
+    dropped: boolean;
+    pulse: boolean;
+    rest: 0..4;
   end;
 
   entry_t: record
@@ -144,7 +155,7 @@
   reports: npath_t;
   fills: 0..FILLS;
   reads: 0..READS;
-  refusals: 0..REFUSALS;
+  outside_reads: 0..OUTSIDE_READS;
   fill_credits: 0..FILL_CREDITS;
 
   -- top
@@ -164,6 +175,8 @@
   -- banks
   fill_buffer: array [bank_t] of array [fbidx_t] of fill_t;
   fill_buffer_len: array [bank_t] of fblen_t;
+  fill_wait: array [bank_t] of 0..FILL_LIMIT;
+  fill_slack: array [bank_t] of 0..FILL_SLACK_MAX;
   requests: array [skidx_t] of read_t;
   requests_len: sklen_t;
   head_wait: 0..HEAD_WAIT;
@@ -269,19 +282,47 @@
   return FAULT != 3 & dec.phase = D_REMAP & in_window(dec.dst, f.slot) & (!f.older | FAULT = 6);
 end;
 
+function sub_bank(k: beat_t): 0..1;
+begin
+  return k % 2;
+end;
+
 function read_done(i: tidx_t; k: beat_t): boolean;
 begin
   return table[i].beat[k].st = WRITTEN
        | (table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge >= 2 & !table[i].beat[k].refused);
 end;
 
--- rule 1 and rule 2 for beat k of entry y
-function eligible(y: tidx_t; k: beat_t): boolean;
+-- a beat that the scheduler counts as waiting; variant 4 counts a beat that
+-- was dropped in the previous cycle of its parity as issued
+function unissued(i: tidx_t; k: beat_t): boolean;
+begin
+  return table[i].beat[k].st = WAITING & !(FAULT = 4 & table[i].beat[k].dropped);
+end;
+
+-- the lowest waiting beat of parity p of entry y, BEATS for none
+function next_beat(y: tidx_t; p: 0..1): 0..BEATS;
+begin
+  for k: beat_t do
+    if sub_bank(k) = p & unissued(y, k) then
+      if table[y].beat[k].rest > 0 then
+        return BEATS;
+      end;
+      return k;
+    end;
+  end;
+  return BEATS;
+end;
+
+-- rule 1 and rule 2 for the next beat of parity p of entry y
+function eligible(y: tidx_t; p: 0..1): boolean;
+var k: 0..BEATS;
 begin
   if !is_move(y) then
     return false;
   end;
-  if table[y].beat[k].st != WAITING then
+  k := next_beat(y, p);
+  if k = BEATS then
     return false;
   end;
   for x: tidx_t do
@@ -289,7 +330,7 @@
       if table[x].mv.dst = table[y].mv.src | table[x].mv.dst = table[y].mv.dst then
         return false;
       end;
-      if table[x].mv.src = table[y].mv.dst & table[x].beat[k].st = WAITING then
+      if table[x].mv.src = table[y].mv.dst & unissued(x, k) then
         return false;
       end;
     end;
@@ -302,51 +343,28 @@
   return (m / (1 << y)) % 2 = 1;
 end;
 
--- the oldest eligible entry of a bank pair, or TABLE_DEPTH for none
-function candidate(sb: bank_t; db: bank_t; k: beat_t): tlen_t;
-begin
-  for y: tidx_t do
-    if eligible(y, k) then
-      if bank_of(table[y].mv.src) = sb & bank_of(table[y].mv.dst) = db then
-        return y;
-      end;
-    end;
-  end;
-  return TABLE_DEPTH;
-end;
-
 -- an in-flight beat at edge 3 whose refusal has reached the top
 function refusal_at_top(i: tidx_t; k: beat_t): boolean;
 begin
   return is_move(i) & table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 3 & table[i].beat[k].refused;
 end;
 
--- rule 3: x's beat k is refused or was cancelled in the previous cycle
-function cancel_source(x: tidx_t; k: beat_t): boolean;
-begin
-  if FAULT = 1 | !is_move(x) then
-    return false;
-  end;
-  return refusal_at_top(x, k) | (table[x].beat[k].pulse & FAULT != 4 & FAULT != 5);
-end;
-
+-- release 1.0's rule 3 (variants 5 and 7 only): the in-flight beat k of y is
+-- cancelled when an older x with y's destination as its source had its beat
+-- k refused, or cancelled in the previous cycle
 function cancelled_now(y: tidx_t; k: beat_t): boolean;
-var hit: array [tidx_t] of boolean;
 begin
-  if !is_move(y) | table[y].beat[k].st != INFLIGHT then
+  if !CANCELS | !is_move(y) | table[y].beat[k].st != INFLIGHT then
     return false;
   end;
   for x: tidx_t do
-    hit[x] := false;
-    if x <= y & is_move(x) & table[x].beat[k].st = INFLIGHT then
-      for z: tidx_t do
-        if z < x & (cancel_source(z, k) | (FAULT = 5 & hit[z])) & table[z].mv.src = table[x].mv.dst then
-          hit[x] := true;
-        end;
+    if x < y & is_move(x) & table[x].mv.src = table[y].mv.dst then
+      if refusal_at_top(x, k) | table[x].beat[k].pulse then
+        return true;
       end;
     end;
   end;
-  return hit[y];
+  return false;
 end;
 
 function reissued_now(i: tidx_t; k: beat_t): boolean;
@@ -356,18 +374,14 @@
 
 -- a set of table entries that may issue together: each the oldest eligible
 -- entry of its bank pair, at most one beat for each source and each
--- destination bank, none on a bank that a re-issue takes
-function fits(m: match_t; oldest: entry_set_t; sb: entry_bank_t; db: entry_bank_t;
-              src_free: bank_set_t; dst_free: bank_set_t): boolean;
+-- destination bank
+function fits(m: match_t; oldest: entry_set_t; sb: entry_bank_t; db: entry_bank_t): boolean;
 begin
   for y: tidx_t do
     if in_match(m, y) then
       if !oldest[y] then
         return false;
       end;
-      if !src_free[sb[y]] | !dst_free[db[y]] then
-        return false;
-      end;
       for z: tidx_t do
         if z < y & in_match(m, z) & (sb[z] = sb[y] | db[z] = db[y]) then
           return false;
@@ -390,26 +404,20 @@
   return n;
 end;
 
--- the choices of the next cycle: every maximal set, restricted to complete
--- permutations of the free banks when one exists
+-- the choices of the next cycle: none in a cycle with a re-issue, otherwise
+-- every maximal set, restricted to complete permutations when one exists.
+-- Variant 4 chooses before the re-issues are known.
 procedure compute_choices();
-var k: beat_t;
+var p: 0..1;
     oldest: entry_set_t;
     sb: entry_bank_t;
     db: entry_bank_t;
-    src_free: bank_set_t;
-    dst_free: bank_set_t;
-    nsrc: 0..BANKS;
-    ndst: 0..BANKS;
+    fit: array [match_t] of boolean;
     best: tlen_t;
     maximal: boolean;
     n: 0..4;
 begin
-  k := (cyc + 1) % 2;
-  for b: bank_t do
-    src_free[b] := true;
-    dst_free[b] := true;
-  end;
+  p := (cyc + 1) % 2;
   for y: tidx_t do
     oldest[y] := false;
     sb[y] := 0;
@@ -417,13 +425,7 @@
     if is_move(y) then
       sb[y] := bank_of(table[y].mv.src);
       db[y] := bank_of(table[y].mv.dst);
-      for j: beat_t do
-        if reissued_now(y, j) then
-          src_free[sb[y]] := false;
-          dst_free[db[y]] := false;
-        end;
-      end;
-      oldest[y] := eligible(y, k);
+      oldest[y] := eligible(y, p);
     end;
   end;
   for y: tidx_t do
@@ -433,35 +435,35 @@
       end;
     end;
   end;
-  nsrc := 0;
-  ndst := 0;
-  for b: bank_t do
-    if src_free[b] then
-      nsrc := nsrc + 1;
-    end;
-    if dst_free[b] then
-      ndst := ndst + 1;
-    end;
+  for c: choice_t do
+    choices[c] := NO_MATCH;
   end;
+  choices[0] := 0;
+  if !exists y: tidx_t do oldest[y] end then
+    return;
+  end;
+  if FAULT != 4 & exists y: tidx_t do exists j: beat_t do reissued_now(y, j) end end then
+    cover "new beat held for the cycle of a re-issue" true;
+    return;
+  end;
+
   best := 0;
   for m: match_t do
-    if fits(m, oldest, sb, db, src_free, dst_free) & size_of(m) > best then
+    fit[m] := fits(m, oldest, sb, db);
+    if fit[m] & size_of(m) > best then
       best := size_of(m);
     end;
   end;
-  for c: choice_t do
-    choices[c] := NO_MATCH;
-  end;
   n := 0;
   for m: match_t do
-    if fits(m, oldest, sb, db, src_free, dst_free) then
+    if fit[m] then
       maximal := true;
       for y: tidx_t do
-        if !in_match(m, y) & fits(m + (1 << y), oldest, sb, db, src_free, dst_free) then
+        if !in_match(m, y) & fit[m + (1 << y)] then
           maximal := false;
         end;
       end;
-      if maximal & (size_of(m) = best | (best < nsrc & best < ndst)) then
+      if maximal & (size_of(m) = best | best < BANKS) then
         assert n < 4 "more choices of new beats than the model keeps";
         choices[n] := m;
         n := n + 1;
@@ -470,60 +472,150 @@
   end;
 end;
 
--- a re-issue carries age 4 or more and takes the read port
+-- a re-issue carries age 4 and takes the read port
 function aged(i: tidx_t; k: beat_t): boolean;
 begin
-  return FAULT != 1 & FAULT != 7 & table[i].beat[k].reissues > 0;
+  return FAULT != 1 & table[i].beat[k].reissues > 0;
 end;
 
--- a move read of bank b in this cycle, aged or new
-function move_read_in(b: bank_t; want_aged: boolean): boolean;
+-- the beat of the move read of bank b in this cycle, aged or new, BEATS for
+-- none
+function move_read_of(b: bank_t; want_aged: boolean): 0..BEATS;
 begin
   for i: tidx_t do
-    for k: beat_t do
-      if is_move(i) & table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 1
-         & bank_of(table[i].mv.src) = b & !cancelled_now(i, k) & aged(i, k) = want_aged then
-        return true;
+    if is_move(i) & bank_of(table[i].mv.src) = b then
+      for k: beat_t do
+        if table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 1
+           & !cancelled_now(i, k) & aged(i, k) = want_aged then
+          return k;
+        end;
       end;
     end;
   end;
-  return false;
+  return BEATS;
+end;
+
+-- the beat of the move write of bank b in this cycle, BEATS for none
+function move_write_of(b: bank_t): 0..BEATS;
+begin
+  for i: tidx_t do
+    if is_move(i) & bank_of(table[i].mv.dst) = b then
+      for k: beat_t do
+        if table[i].beat[k].st = INFLIGHT & table[i].beat[k].edge = 6 & !cancelled_now(i, k) then
+          return k;
+        end;
+      end;
+    end;
+  end;
+  return BEATS;
 end;
 
--- the lane's head request takes the read port unless an aged move read takes
--- it or a move write uses its sub-bank
+-- a fill head that has waited its limit holds every attention read of its
+-- bank and is written, unless a move write or a move read of its sub-bank
+-- takes the cycle
+function fill_first(b: bank_t): boolean;
+var k: 0..BEATS;
+begin
+  if FAULT = 8 | fill_buffer_len[b] = 0 | fill_wait[b] < FILL_LIMIT | move_write_of(b) < BEATS then
+    return false;
+  end;
+  k := move_read_of(b, true);
+  if k = BEATS then
+    k := move_read_of(b, false);
+  end;
+  return k = BEATS | sub_bank(k) != sub_bank(fill_buffer[b][0].beat);
+end;
+
+-- the lane's head request takes the read port unless an aged move read or an
+-- urgent fill head takes it, or a move write uses its sub-bank
 function lane_granted(): boolean;
+var k: 0..BEATS;
 begin
-  if requests_len = 0 | move_read_in(LANE, true) then
+  if requests_len = 0 | move_read_of(LANE, true) < BEATS | fill_first(LANE) then
     return false;
   end;
-  for i: tidx_t do
-    if is_move(i) & bank_of(table[i].mv.dst) = LANE & table[i].beat[requests[0].beat].st = INFLIGHT then
-      if table[i].beat[requests[0].beat].edge = 6 & !cancelled_now(i, requests[0].beat) then
-        return false;
-      end;
+  k := move_write_of(LANE);
+  return !(k < BEATS & sub_bank(k) = sub_bank(requests[0].beat));
+end;
+
+-- the in-flight beat j of entry i at edge 1 is refused in this cycle, only
+-- ever by an attention read
+function read_refused(i: tidx_t; j: beat_t; outside: 0..BANKS): boolean;
+var b: bank_t;
+begin
+  b := bank_of(table[i].mv.src);
+  return (b = LANE & lane_granted()) | b = outside;
+end;
+
+-- the next beat of parity p of entry y may leave a turn late when the beat
+-- before it, issued in the previous cycle of that parity, is refused now, as
+-- beat 4 of a slot of eight beats meets the re-issue of beat 0
+function may_wait(y: tidx_t; p: 0..1; outside: 0..BANKS): boolean;
+var k: 0..BEATS;
+begin
+  k := next_beat(y, p);
+  if k = BEATS then
+    return false;
+  end;
+  for j: beat_t do
+    if j < k & sub_bank(j) = p & table[y].beat[j].st = INFLIGHT & table[y].beat[j].edge = 1 then
+      return read_refused(y, j, outside);
     end;
   end;
-  return true;
+  return false;
 end;
 
-function writes_in_flight(s: slot_t; k: beat_t): 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
-var n: 0..TABLE_DEPTH+BANKS*FILL_DEPTH;
+-- a read outside the model takes the port of bank b unless an aged move read
+-- or an urgent fill head takes it: it refuses a new move read, within a
+-- budget, or holds the fill head when the bank has no move read, no move
+-- write and no read of the lane
+function outside_read(b: bank_t): boolean;
+begin
+  if (b = LANE & lane_granted()) | move_read_of(b, true) < BEATS | fill_first(b) then
+    return false;
+  end;
+  if move_read_of(b, false) < BEATS then
+    return outside_reads < OUTSIDE_READS;
+  end;
+  return fill_buffer_len[b] > 0 & move_write_of(b) = BEATS & (b != LANE | requests_len = 0);
+end;
+
+-- two writes in flight for one beat, move or fill; a fill waits in the
+-- buffer of its slot's bank
+function writes_overlap(): boolean;
+var d: slot_t;
 begin
-  n := 0;
   for i: tidx_t do
-    if is_move(i) & table[i].mv.dst = s & table[i].beat[k].st = INFLIGHT then
-      n := n + 1;
+    if is_move(i) then
+      d := table[i].mv.dst;
+      for k: beat_t do
+        if table[i].beat[k].st = INFLIGHT then
+          for x: tidx_t do
+            if x > i & is_move(x) & table[x].mv.dst = d & table[x].beat[k].st = INFLIGHT then
+              return true;
+            end;
+          end;
+          for j: fbidx_t do
+            if j < fill_buffer_len[bank_of(d)] & fill_buffer[bank_of(d)][j].slot = d
+               & fill_buffer[bank_of(d)][j].beat = k then
+              return true;
+            end;
+          end;
+        end;
+      end;
     end;
   end;
   for b: bank_t do
     for i: fbidx_t do
-      if i < fill_buffer_len[b] & fill_buffer[b][i].slot = s & fill_buffer[b][i].beat = k then
-        n := n + 1;
+      for j: fbidx_t do
+        if i < j & j < fill_buffer_len[b] & fill_buffer[b][i].slot = fill_buffer[b][j].slot
+           & fill_buffer[b][i].beat = fill_buffer[b][j].beat then
+          return true;
+        end;
       end;
     end;
   end;
-  return n;
+  return false;
 end;
 
 function busy(): boolean;
@@ -546,12 +638,17 @@
 
 -- table upkeep
 
-procedure undefine_beat(var r: beat_rec_t);
+procedure clear_beat(var r: beat_rec_t; st: beat_state_t);
 begin
+  r.st := st;
   undefine r.edge;
   undefine r.refused;
   undefine r.data;
   undefine r.reissues;
+  undefine r.since;
+  r.dropped := false;
+  r.pulse := false;
+  r.rest := 0;
 end;
 
 procedure compact_head();
@@ -600,8 +697,9 @@
     reads := reads + 1;
   end;
 
+  -- a fill names beat 0; beat 1 meets the same cases a cycle apart
   rule "host sends fill"
-    fills < FILLS & fill_credits > 0 & fill_queue_len < FILL_QUEUE_DEPTH & host[s] != H_VACATING
+    k = 0 & fills < FILLS & fill_credits > 0 & fill_queue_len < FILL_QUEUE_DEPTH & host[s] != H_VACATING
   ==>
   begin
     cover "fill of a pending destination" pending_map[s] | table_hit(s, k);
@@ -684,13 +782,15 @@
 end;
 
 -- one clock cycle
-ruleset c: choice_t; refuse: 0..BANKS do
+ruleset c: choice_t; outside: 0..BANKS; late: boolean do
   rule "clock"
     (busy() | accepts < ACCEPTS | fills < FILLS | reads < READS | returns_len > 0)
     & choices[c] != NO_MATCH
-    & (refuse < BANKS -> (refusals < REFUSALS & move_read_in(refuse, false) & !(refuse = LANE & lane_granted())))
+    & (outside < BANKS -> outside_read(outside))
+    & (late -> exists y: tidx_t do in_match(choices[c], y) & may_wait(y, (cyc + 1) % 2, outside) end)
   ==>
-  var k: beat_t;
+  var p: 0..1;
+      k: 0..BEATS;
       m: match_t;
       progress: boolean;
       next_table: array [tidx_t] of entry_t;
@@ -700,11 +800,16 @@
       xbar_now: array [bank_t] of boolean;
       read_now: array [bank_t] of boolean;
       read_beat: array [bank_t] of beat_t;
+      first_now: array [bank_t] of boolean;
+      hold_src: bank_set_t;
+      hold_dst: bank_set_t;
       att_grant: boolean;
       cancel: array [tidx_t] of array [beat_t] of boolean;
       reissue: array [tidx_t] of array [beat_t] of boolean;
       issue: array [tidx_t] of boolean;
+      issue_beat: array [tidx_t] of 0..BEATS;
       refused_here: boolean;
+      since: since_t;
       room: boolean;
       old: array [slot_t] of array [beat_t] of cell_t;
       f: fill_t;
@@ -717,7 +822,7 @@
       read_go: boolean;
       queue_room: boolean;
   begin
-    k := (cyc + 1) % 2;
+    p := (cyc + 1) % 2;
     m := choices[c];
     progress := false;
 
@@ -728,11 +833,18 @@
       read_now[bb] := false;
       undefine write_beat[bb];
       undefine read_beat[bb];
+      hold_src[bb] := false;
+      hold_dst[bb] := false;
+      first_now[bb] := fill_first(bb);
     end;
     for i: tidx_t do
       for j: beat_t do
         cancel[i][j] := cancelled_now(i, j);
         reissue[i][j] := reissued_now(i, j);
+        if reissue[i][j] then
+          hold_src[bank_of(table[i].mv.src)] := true;
+          hold_dst[bank_of(table[i].mv.dst)] := true;
+        end;
         if is_move(i) & table[i].beat[j].st = INFLIGHT & !cancel[i][j] then
           if table[i].beat[j].edge = 6 then
             assert !write_now[bank_of(table[i].mv.dst)] "two move writes in one bank";
@@ -743,9 +855,6 @@
             xbar_now[bank_of(table[i].mv.dst)] := true;
           end;
         end;
-        if cancel[i][j] then
-          assert table[i].beat[j].edge <= 4 "cancel reaches a beat past the crossbar input";
-        end;
       end;
     end;
     att_grant := lane_granted();
@@ -753,8 +862,35 @@
       read_now[LANE] := true;
       read_beat[LANE] := requests[0].beat;
     end;
+    if outside < BANKS then
+      -- the outside read uses the sub-bank of the move read that it refuses,
+      -- or else that of the fill head
+      progress := true;
+      read_now[outside] := true;
+      k := move_read_of(outside, false);
+      if k < BEATS then
+        outside_reads := outside_reads + 1;
+        read_beat[outside] := k;
+      else
+        read_beat[outside] := fill_buffer[outside][0].beat;
+      end;
+    end;
+
+    -- the beats chosen in the previous cycle leave; in variant 4 one that
+    -- meets a re-issue on a bank is dropped and stays waiting
     for i: tidx_t do
-      issue[i] := in_match(m, i);
+      issue[i] := false;
+      issue_beat[i] := BEATS;
+      if late & in_match(m, i) & may_wait(i, p, outside) then
+        m := m - (1 << i);
+      end;
+      if in_match(m, i) then
+        issue_beat[i] := next_beat(i, p);
+        assert issue_beat[i] < BEATS "chosen entry without a waiting beat";
+        assert FAULT = 4 | !exists x: tidx_t do exists j: beat_t do reissue[x][j] end end
+          "new beat leaves in the cycle of a re-issue";
+        issue[i] := !hold_src[bank_of(table[i].mv.src)] & !hold_dst[bank_of(table[i].mv.dst)];
+      end;
     end;
     room := table_len < TABLE_DEPTH;
     queue_room := queue_len < QUEUE_DEPTH;
@@ -775,33 +911,43 @@
       if is_move(i) then
         for j: beat_t do
           next_table[i].beat[j].pulse := false;
+          if sub_bank(j) = p then
+            next_table[i].beat[j].dropped := false;
+          end;
+          if table[i].beat[j].rest > 0 then
+            next_table[i].beat[j].rest := table[i].beat[j].rest - 1;
+          end;
+          if !isundefined(table[i].beat[j].since) then
+            if table[i].beat[j].since <= MOVE_WAIT then
+              next_table[i].beat[j].since := table[i].beat[j].since + 1;
+            end;
+          end;
           if table[i].beat[j].st = INFLIGHT then
             progress := true;
             if cancel[i][j] then
-              assert table[i].beat[j].reissues = 0 "cancel reaches a re-issued beat";
-              cover "cancel passed down a chain"
-                exists x: tidx_t do x < i & is_move(x) & table[x].beat[j].pulse & table[x].mv.src = table[i].mv.dst end;
-              next_table[i].beat[j].st := WAITING;
-              undefine_beat(next_table[i].beat[j]);
+              -- release 1.0's scheduler sends a cancelled beat again 6 cycles
+              -- after the cancelled issue at the earliest
+              since := next_table[i].beat[j].since;
+              clear_beat(next_table[i].beat[j], WAITING);
+              next_table[i].beat[j].since := since;
               next_table[i].beat[j].pulse := true;
-              next_table[i].beat[j].recancelled := true;
+              next_table[i].beat[j].rest := 4 - table[i].beat[j].edge;
             else
               switch table[i].beat[j].edge
                 case 1:
                   -- macro samples the read, or the arbiter refuses it
                   b := bank_of(table[i].mv.src);
-                  refused_here := (b = LANE & att_grant) | b = refuse;
+                  refused_here := read_refused(i, j, outside);
                   next_table[i].beat[j].edge := 2;
                   if refused_here then
                     cover "move read refused by a read of the modelled lane" b = LANE & att_grant;
-                    cover "cancelled beat refused on its re-read" table[i].beat[j].recancelled;
+                    assert table[i].beat[j].reissues = 0 | FAULT = 1 "bank refuses a re-issue";
                     next_table[i].beat[j].refused := true;
-                    if b = refuse then
-                      refusals := refusals + 1;
-                    end;
                   else
-                    assert !(write_now[b] & write_beat[b] = j) "move read meets a move write of its sub-bank";
-                    assert 2 + 4 * table[i].beat[j].reissues <= MOVE_WAIT "move read waits longer than its bound";
+                    assert !(write_now[b] & sub_bank(write_beat[b]) = sub_bank(j))
+                      "move read meets a move write of its sub-bank";
+                    assert next_table[i].beat[j].since <= MOVE_WAIT
+                      "move beat read more than 8 cycles after its first issue";
                     cover "aged move read takes the port from the lane's read"
                       b = LANE & aged(i, j) & requests_len > 0;
                     assert !read_now[b] "two reads in one bank";
@@ -837,20 +983,27 @@
                     slice_full & slice.slot = table[i].mv.dst & slice.beat = j & returns_len > 0;
                   next_sram[table[i].mv.dst][j].token := table[i].beat[j].data;
                   next_sram[table[i].mv.dst][j].ver := table[i].mv.wver[j];
-                  next_table[i].beat[j].st := WRITTEN;
-                  undefine_beat(next_table[i].beat[j]);
+                  clear_beat(next_table[i].beat[j], WRITTEN);
                 else
                   next_table[i].beat[j].edge := table[i].beat[j].edge + 1;
               end;
             end;
           end;
+          assert !(table[i].beat[j].st != WAITING & next_table[i].beat[j].st = WAITING) | FAULT = 7
+            "beat command withdrawn after it has left";
         end;
         if issue[i] then
           progress := true;
+          k := issue_beat[i];
           next_table[i].beat[k].st := INFLIGHT;
           next_table[i].beat[k].edge := 0;
           next_table[i].beat[k].refused := false;
           next_table[i].beat[k].reissues := 0;
+          if isundefined(table[i].beat[k].since) then
+            next_table[i].beat[k].since := 0;
+          end;
+        elsif FAULT = 4 & in_match(m, i) then
+          next_table[i].beat[issue_beat[i]].dropped := true;
         end;
         if forall j: beat_t do next_table[i].beat[j].st = WRITTEN end then
           next_table[i].live := false;
@@ -906,14 +1059,14 @@
     -- modelled ones
     for i: skidx_t do
       if i < requests_len & requests[i].checked then
-        if refuse = LANE then
+        if outside = LANE then
           requests[i].slack := requests[i].slack + READ_WAIT_AHEAD;
         end;
         assert requests[i].slack > 0 "read waits longer than its bound";
         requests[i].slack := requests[i].slack - 1;
       end;
     end;
-    if att_grant | refuse = LANE | requests_len = 0 then
+    if att_grant | outside = LANE | requests_len = 0 then
       head_wait := 0;
     else
       assert head_wait < HEAD_WAIT "head of the request buffer waits longer than its bound";
@@ -1009,10 +1162,7 @@
       else
         table[table_len].mv := queue[0].mv;
         for j: beat_t do
-          table[table_len].beat[j].st := WAITING;
-          undefine_beat(table[table_len].beat[j]);
-          table[table_len].beat[j].pulse := false;
-          table[table_len].beat[j].recancelled := false;
+          clear_beat(table[table_len].beat[j], WAITING);
         end;
         pending_map[queue[0].mv.dst] := false;
       end;
@@ -1048,7 +1198,9 @@
     for bb: bank_t do
       if fill_buffer_len[bb] > 0 then
         f := fill_buffer[bb][0];
-        if !write_now[bb] & !(read_now[bb] & read_beat[bb] = f.beat) then
+        if !write_now[bb] & !(read_now[bb] & sub_bank(read_beat[bb]) = sub_bank(f.beat)) then
+          cover "urgent fill head written" first_now[bb];
+          cover "urgent fill head holds the lane's read" first_now[bb] & bb = LANE & requests_len > 0;
           progress := true;
           next_sram[f.slot][f.beat] := f.cell;
           for i: fbidx_t do
@@ -1058,6 +1210,26 @@
           end;
           fill_buffer_len[bb] := fill_buffer_len[bb] - 1;
           undefine fill_buffer[bb][fill_buffer_len[bb]];
+          fill_wait[bb] := 0;
+          if fill_buffer_len[bb] > 0 then
+            fill_slack[bb] := FILL_WAIT;
+          else
+            undefine fill_slack[bb];
+          end;
+        else
+          assert !first_now[bb] "urgent fill head not written";
+          if write_now[bb] then
+            if fill_slack[bb] + FILL_WAIT_WRITE < FILL_SLACK_MAX then
+              fill_slack[bb] := fill_slack[bb] + FILL_WAIT_WRITE;
+            else
+              fill_slack[bb] := FILL_SLACK_MAX;
+            end;
+          end;
+          assert fill_slack[bb] > 0 "fill head waits longer than its bound";
+          fill_slack[bb] := fill_slack[bb] - 1;
+          if fill_wait[bb] < FILL_LIMIT then
+            fill_wait[bb] := fill_wait[bb] + 1;
+          end;
         end;
       end;
     end;
@@ -1068,6 +1240,10 @@
       f := fill_queue[0];
       b := bank_of(f.slot);
       progress := true;
+      if fill_buffer_len[b] = 0 then
+        fill_wait[b] := 0;
+        fill_slack[b] := FILL_WAIT;
+      end;
       fill_buffer[b][fill_buffer_len[b]] := f;
       fill_buffer_len[b] := fill_buffer_len[b] + 1;
       for i: fqidx_t do
@@ -1131,7 +1307,7 @@
   reports := 0;
   fills := 0;
   reads := 0;
-  refusals := 0;
+  outside_reads := 0;
   fill_credits := FILL_CREDITS;
   undefine dec;
   dec.phase := D_IDLE;
@@ -1144,8 +1320,10 @@
   undefine fill_queue;
   fill_queue_len := 0;
   undefine fill_buffer;
+  undefine fill_slack;
   for b: bank_t do
     fill_buffer_len[b] := 0;
+    fill_wait[b] := 0;
   end;
   undefine slice;
   slice_full := false;
@@ -1160,7 +1338,7 @@
   quiet < 3;
 
 invariant "one write in flight per beat"
-  forall s: slot_t do forall k: beat_t do writes_in_flight(s, k) <= 1 end end;
+  !writes_overlap();
 
 invariant "memory matches the reference when idle"
   !busy() -> forall s: slot_t do forall k: beat_t do sram[s][k].token = reference[s][k].token end end;
